include tools/tools.mk

TOP := midge_pdec
BUILD := build/$(TOP)
SDC := constraints/$(TOP).sdc
NETLIST := $(BUILD)/synth/$(TOP).v
RTL := $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f)
VIEWS := $(BUILD)/views
FLOW_COMMON := flow/setup.tcl flow/lib.tcl tools/layout.tcl $(SDC)
CONFIG := signoff/$(TOP).toml

export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_OUT := $(BUILD)
export FLOW_NETLIST := $(NETLIST)

# a step's output goes to its log, whose end is shown if it fails
define run
	@mkdir -p $(BUILD)/logs
	@echo "$(1)"
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: final-src model-check all cases synth floorplan place cts route final views early equiv bench picture ci signoff clean FORCE
.PHONY: check-floorplan check-floorplan-fails check-scripts check-scan check-known-rtl check-known-netlist
.PHONY: check-slvt check-passthru check-pins check-clock check-cases reports

all: place

cases:
	python3 model/gen_cases.py

# synthesis
$(BUILD)/synth.stamp: FORCE
	@scripts/stamp $@ rtl/files.f $(RTL) $(SDC) flow/setup.tcl tools/synth.tcl

$(NETLIST): $(BUILD)/synth.stamp
	$(call run,synth,$(SYNTHESIZE) rtl/files.f $(SDC) $(BUILD)/synth)

synth: $(NETLIST)

# final revision: the patches of eco/ applied to a copy of the base's RTL and testbench. The base's own sources are
# never written, so its database rebuilds unchanged.
FINAL_TOP := midge_pdec_final
FINAL_BUILD := build/$(FINAL_TOP)
FINAL_SRC := $(FINAL_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(FINAL_BUILD)/src.stamp: FORCE
	@scripts/stamp $@ $(ECO_PATCHES) rtl/files.f $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*)

$(FINAL_SRC)/rtl/files.f: $(FINAL_BUILD)/src.stamp
	@rm -rf $(FINAL_SRC) && mkdir -p $(FINAL_SRC) && cp -r rtl tb $(FINAL_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(FINAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "final sources in $(FINAL_SRC)"

final-src: $(FINAL_SRC)/rtl/files.f

# run-time views of the macros
$(VIEWS)/fakeregfile_128x64.lef: flow/macro_views.tcl
	tclsh flow/macro_views.tcl

# layout stages: each reads the previous stage's database. A stage is redone when the hash of its scripts and of the
# stages before it changes, never for a date alone.
define stage
$(BUILD)/$(1).stamp: $(BUILD)/$(2).stamp FORCE
	@scripts/stamp $$@ $(BUILD)/$(2).stamp flow/$(3).tcl $(FLOW_COMMON) $(4)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp | $(5)
	$$(call run,$(1),$(LAYOUT) flow/$(3).tcl)
endef

$(eval $(call stage,floorplan,synth,floorplan,flow/pins.tcl flow/macros.tcl flow/grid.tcl flow/macro_views.tcl,\
    $(NETLIST) $(VIEWS)/fakeregfile_128x64.lef))
$(eval $(call stage,scan,floorplan,scan_swap,,$(BUILD)/floorplan.odb))
$(eval $(call stage,global,scan,global_place,,$(BUILD)/scan.odb))
$(eval $(call stage,stitch,global,scan_stitch,,$(BUILD)/global.odb))
$(eval $(call stage,place,stitch,detail_place,,$(BUILD)/stitch.odb))
$(eval $(call stage,cts,place,clock,,$(BUILD)/place.odb))
$(eval $(call stage,route,cts,route,,$(BUILD)/cts.odb))
$(eval $(call stage,eco,route,eco,,$(BUILD)/route.odb))
$(eval $(call stage,final,eco,finish,flow/merge_gds.py,$(BUILD)/eco.odb))

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb

# hand-off timing views, one corner a session
views: $(BUILD)/final.odb
	$(call run,views-slow,VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call run,views-fast,VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)

# checks of the placed design
early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def

check-floorplan: $(BUILD)/place.odb
	tclsh scripts/check_floorplan.tcl -def $(BUILD)/place.def -netlist $(NETLIST)

# the check must reject a floorplan that breaks its rules: exit 1 with these items failed, not a crash.
check-floorplan-fails: $(VIEWS)/fakeregfile_128x64.lef
	@mkdir -p $(BUILD)/logs
	@status=0; tclsh scripts/check_floorplan.tcl -def tests/cases/floorplan_bad/placed.def \
	    -netlist tests/cases/floorplan_bad/synth.v > $(BUILD)/logs/check-floorplan-fails.log 2>&1 || status=$$?; \
	cat $(BUILD)/logs/check-floorplan-fails.log; \
	test $$status -eq 1 && for item in netlist_utilization macro_orientation macro_placement macro_halos pin_sides \
	    routing_layers passthru_stages; do \
	    grep -q "^FAIL $$item " $(BUILD)/logs/check-floorplan-fails.log || { echo "$$item was not caught"; exit 1; }; \
	done && echo "the bad floorplan was rejected"

equiv: $(NETLIST) $(BUILD)/place.odb
	$(call run,equiv-synth,$(EQUIVALENCE) $(BUILD)/equiv/synth $(NETLIST) $(BUILD)/synth/stages)
	$(call run,equiv-place,$(EQUIVALENCE) $(BUILD)/equiv/place $(BUILD)/place.v $(BUILD)/synth/stages)

# the block's own checks that signoff does not make, on the placed design or, with CHECKED=final, the routed one.
CHECKED ?= place

check-scripts:
	python3 scripts/test_checks.py --out build/checks/tests

check-cases:
	python3 tests/cases/checks/make_cases.py --check

check-scan: $(BUILD)/$(CHECKED).odb
	python3 scripts/check_scan_chains.py $(BUILD)/$(CHECKED).v --order $(BUILD)/reports/scan_chains.rpt \
	    --hold rst_n=1 --hold apb_presetn=1 --out build/checks/scan

check-known-rtl:
	python3 scripts/check_known_outputs.py --out build/checks/known_rtl

check-known-netlist: $(BUILD)/$(CHECKED).odb
	python3 scripts/check_known_outputs.py --netlist $(BUILD)/$(CHECKED).v --out build/checks/known_netlist

check-slvt: $(BUILD)/$(CHECKED).odb
	python3 scripts/check_slvt_share.py $(BUILD)/$(CHECKED).def --max 35

check-passthru: $(BUILD)/$(CHECKED).odb
	python3 scripts/check_passthru.py $(NETLIST)
	python3 scripts/check_passthru.py $(BUILD)/$(CHECKED).v --scan yes

check-pins: $(BUILD)/$(CHECKED).odb
	python3 scripts/check_pins.py $(BUILD)/$(CHECKED).def

# clock skew and insertion delay of clk at SS, the limits of the specification's clock section
check-clock: $(BUILD)/final.odb
	CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef CLOCK_SKEW_MAX_PS=50 CLOCK_MACRO_SKEW_MAX_PS=50 \
	    CLOCK_LATENCY_MAX_PS=350 $(TIMER) scripts/check_clock_tree.tcl

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: $(VIEWS)/fakeregfile_128x64.lef
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench

# reports of a routed level for its run records, one corner a session; REPORT_LEVEL=midge_pdec_final for the final revision
REPORT_LEVEL ?= $(TOP)
REPORT_RUN := FLOW_OUT=build/$(REPORT_LEVEL)
reports: build/$(REPORT_LEVEL)/final.odb
	$(call run,$(REPORT_LEVEL)-setup,$(REPORT_RUN) REPORT_CORNER=slow $(LAYOUT) flow/report.tcl)
	$(call run,$(REPORT_LEVEL)-hold,$(REPORT_RUN) REPORT_CORNER=fast $(LAYOUT) flow/report.tcl)
	$(call run,$(REPORT_LEVEL)-buffers,$(REPORT_RUN) REPORT_CORNER=typical $(LAYOUT) flow/report.tcl)
	$(call run,$(REPORT_LEVEL)-congestion,$(REPORT_RUN) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/congestion.tcl)

PICTURE_STAGE ?= place

# the README's picture of the routed block, at 0.4 um a pixel
doc/layout.png: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/logs/layout-picture.log 2>&1

picture: $(BUILD)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(abspath $(BUILD))/$(PICTURE_STAGE).png \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# what every landing runs: each target to its end, then a count
CI_TARGETS := model-check bench place equiv check-floorplan check-floorplan-fails check-scripts check-cases \
    check-known-rtl check-scan check-slvt check-passthru check-pins early

model-check:
	python3 model/pdec_model.py check
	python3 model/gen_cases.py --check

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$target: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every level from the sources to GDS, then the sign-off command and the block's own checks on the routed design.
# The limits of check-clock are set here once the specification gives them.
signoff: $(BUILD)/final.odb views
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) -k --no-print-directory CHECKED=final check-scan check-known-netlist check-slvt check-passthru check-pins \
	    check-clock || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff-bench

FORCE:
