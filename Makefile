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

# a step's output goes to its log in the level's folder, whose end is shown if it fails: $(call run,NAME,COMMAND,FOLDER)
define run
	@mkdir -p $(3)/logs
	@echo "$(notdir $(3)) $(1)"
	@start=$$(date +%s); $(2) > $(3)/logs/$(1).log 2>&1 || { tail -n 30 $(3)/logs/$(1).log; echo "$(1) failed, see $(3)/logs/$(1).log"; exit 1; }; \
	echo "$(notdir $(3)) $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: release final-src model-check all cases synth floorplan place cts route final views early equiv equiv-synth bench picture ci signoff clean FORCE
.PHONY: check-floorplan check-floorplan-fails check-scripts check-scan check-known-rtl check-known-netlist
.PHONY: check-slvt check-passthru check-pins check-clock check-cases reports
.PHONY: final-synth final-floorplan final-place final-cts final-route final-final final-views final-early final-equiv
.PHONY: final-bench final-picture final-check-floorplan final-check-scan final-check-known-rtl final-check-known-netlist
.PHONY: final-check-slvt final-check-passthru final-check-pins final-check-clock check-views final-check-views
.PHONY: check-models final-check-models check-models-fails final-check-models-fails check-spares final-check-spares
.PHONY: eco1-src eco1-synth eco1-bench eco1-check-known-rtl eco1-mutate-changes eco1-mutate-changes-fails
.PHONY: eco1 eco1-match eco1-views eco1-check-views eco1-check-models eco1-check-models-fails eco1-check-scan
.PHONY: eco1-check-known-netlist eco1-check-slvt eco1-check-passthru eco1-check-pins eco1-check-clock eco1-check-spares
.PHONY: l8-src l8-synth l8-floorplan l8-place l8-cts l8-route l8-final l8-views l8-check-views l8-check-models
.PHONY: l8-check-models-fails l8-early l8-equiv l8-bench l8-signoff l8-signoff-run l8-release l8-check-floorplan
.PHONY: l8-check-scan l8-check-known-rtl l8-check-known-netlist l8-check-slvt l8-check-passthru l8-check-pins
.PHONY: l8-check-spares l8-check-clock l8-ir-place l8-ir-place-fails l8-check-macro-straps
.PHONY: eco1-signoff eco1-masks signoff-runs
.PHONY: l8-eco1-src l8-eco1-synth l8-eco1-bench l8-eco1 l8-eco1-views l8-eco1-check-views l8-eco1-check-handoff
.PHONY: l8-eco1-check-models l8-eco1-check-models-fails l8-eco1-check-utilization l8-eco1-check-macro-straps
.PHONY: l8-eco1-equiv l8-eco1-signoff l8-eco1-signoff-run l8-eco1-release l8-eco1-check-except l8-eco1-check-except-fails

all: place

cases:
	python3 model/gen_cases.py

# synthesis
$(BUILD)/synth.stamp: FORCE
	@scripts/stamp $@ rtl/files.f $(RTL) $(SDC) flow/setup.tcl tools/synth.tcl

$(NETLIST): $(BUILD)/synth.stamp
	$(call run,synth,$(SYNTHESIZE) rtl/files.f $(SDC) $(BUILD)/synth,$(BUILD))

synth: $(NETLIST)

# final revision: its patches of eco/ applied to a copy of the base's RTL and testbench. The base's own sources are
# never written, so its database rebuilds unchanged.
FINAL_TOP := midge_pdec_final
FINAL_BUILD := build/$(FINAL_TOP)
FINAL_SRC := $(FINAL_BUILD)/src
FINAL_NETLIST := $(FINAL_BUILD)/synth/$(TOP).v
FINAL_CONFIG := signoff/$(FINAL_TOP).toml
ECO_PATCHES := eco/final_rtl.patch eco/final_tb.patch

$(FINAL_BUILD)/src.stamp: FORCE
	@scripts/stamp $@ $(ECO_PATCHES) rtl/files.f $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*)

$(FINAL_SRC)/rtl/files.f: SOURCE_PATCHES := $(ECO_PATCHES)

# a level's patched copy, in build/LEVEL/src. The design description must list the copy's RTL in the order of its
# files.f.
build/%/src/rtl/files.f: build/%/src.stamp
	@rm -rf build/$*/src && mkdir -p build/$*/src && cp -r rtl tb build/$*/src/
	@for patch in $(SOURCE_PATCHES); do \
	    patch -d build/$*/src -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; listed = [line.strip() for line in open(sys.argv[1]) if line.strip()[:1] not in ("", "#", "/")]; \
	    described = [name.removeprefix(sys.argv[3] + "/") for name in json.load(open(sys.argv[2]))["files"]]; \
	    sys.exit(0 if listed == described else sys.argv[2] + " does not list the RTL of " + sys.argv[1] + " in its order")' \
	    $@ designs/$*.json build/$*/src || { rm -f $@; exit 1; }
	@echo "$* sources in build/$*/src"

final-src: $(FINAL_SRC)/rtl/files.f

# Synthesis of the final revision reads the copy's files.f, whose names count from the copy's own root. The stamp
# hashes the patched copy, so a change to the testbench alone does not synthesize again.
$(FINAL_BUILD)/synth.stamp: $(FINAL_SRC)/rtl/files.f FORCE
	@scripts/stamp $@ $< $$(grep -v '^\s*\(#\|//\|$$\)' $< | sed 's|^|$(FINAL_SRC)/|') $(SDC) flow/setup.tcl tools/synth.tcl

$(FINAL_NETLIST): $(FINAL_BUILD)/synth.stamp
	$(call run,synth,$(SYNTHESIZE) $(FINAL_SRC)/rtl/files.f $(SDC) $(FINAL_BUILD)/synth,$(FINAL_BUILD))

final-synth: $(FINAL_NETLIST)

# ECO revision: the final revision's copy with the ECO's own patches applied after the final revision's. Its layout
# is the final revision's routed database changed in metal by the ECO script, and its netlist here is the reference
# that the ECO must match.
ECO1_TOP := midge_pdec_final_eco1
ECO1_BUILD := build/$(ECO1_TOP)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_NETLIST := $(ECO1_BUILD)/synth/$(TOP).v
ECO1_CONFIG := signoff/$(ECO1_TOP).toml
ECO1_PATCHES := $(ECO_PATCHES) eco/final_eco1_rtl.patch eco/final_eco1_tb.patch

$(ECO1_BUILD)/src.stamp: FORCE
	@scripts/stamp $@ $(ECO1_PATCHES) rtl/files.f $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*)

$(ECO1_SRC)/rtl/files.f: SOURCE_PATCHES := $(ECO1_PATCHES)

eco1-src: $(ECO1_SRC)/rtl/files.f

$(ECO1_BUILD)/synth.stamp: $(ECO1_SRC)/rtl/files.f FORCE
	@scripts/stamp $@ $< $$(grep -v '^\s*\(#\|//\|$$\)' $< | sed 's|^|$(ECO1_SRC)/|') $(SDC) flow/setup.tcl tools/synth.tcl

$(ECO1_NETLIST): $(ECO1_BUILD)/synth.stamp
	$(call run,synth,$(SYNTHESIZE) $(ECO1_SRC)/rtl/files.f $(SDC) $(ECO1_BUILD)/synth,$(ECO1_BUILD))

eco1-synth: $(ECO1_NETLIST)

# derivative at list size 8: the ECO revision's copy with its own patches applied after the ECO revision's, placed
# and routed in an outline of its own with the settings of flow/setup_l8.tcl on top of the block's
L8_TOP := midge_pdec_l8
L8_BUILD := build/$(L8_TOP)
L8_SRC := $(L8_BUILD)/src
L8_NETLIST := $(L8_BUILD)/synth/$(TOP).v
L8_CONFIG := signoff/$(L8_TOP).toml
L8_PATCHES := $(ECO1_PATCHES) eco/l8_rtl.patch eco/l8_tb.patch
SETTINGS.$(L8_TOP) := flow/setup_l8.tcl flow/spare_plan_l8.tcl flow/grid_l8.tcl

$(L8_BUILD)/src.stamp: FORCE
	@scripts/stamp $@ $(L8_PATCHES) rtl/files.f $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*)

$(L8_SRC)/rtl/files.f: SOURCE_PATCHES := $(L8_PATCHES)

l8-src: $(L8_SRC)/rtl/files.f

$(L8_BUILD)/synth.stamp: $(L8_SRC)/rtl/files.f FORCE
	@scripts/stamp $@ $< $$(grep -v '^\s*\(#\|//\|$$\)' $< | sed 's|^|$(L8_SRC)/|') $(SDC) flow/setup.tcl tools/synth.tcl

$(L8_NETLIST): $(L8_BUILD)/synth.stamp
	$(call run,synth,$(SYNTHESIZE) $(L8_SRC)/rtl/files.f $(SDC) $(L8_BUILD)/synth,$(L8_BUILD))

l8-synth: $(L8_NETLIST)

# the derivative after its functional ECO: the derivative's copy with the ECO's own patches applied after the
# derivative's. Its layout is the derivative's routed database with the changed logic added by the ECO stage, and
# its netlist here is the reference that the ECO copies from and must match.
L8ECO_TOP := midge_pdec_l8_eco1
L8ECO_BUILD := build/$(L8ECO_TOP)
L8ECO_SRC := $(L8ECO_BUILD)/src
L8ECO_NETLIST := $(L8ECO_BUILD)/synth/$(TOP).v
L8ECO_CONFIG := signoff/$(L8ECO_TOP).toml
L8ECO_PATCHES := $(L8_PATCHES) eco/l8_eco1_rtl.patch eco/l8_eco1_tb.patch

$(L8ECO_BUILD)/src.stamp: FORCE
	@scripts/stamp $@ $(L8ECO_PATCHES) rtl/files.f $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*)

$(L8ECO_SRC)/rtl/files.f: SOURCE_PATCHES := $(L8ECO_PATCHES)

l8-eco1-src: $(L8ECO_SRC)/rtl/files.f

$(L8ECO_BUILD)/synth.stamp: $(L8ECO_SRC)/rtl/files.f FORCE
	@scripts/stamp $@ $< $$(grep -v '^\s*\(#\|//\|$$\)' $< | sed 's|^|$(L8ECO_SRC)/|') $(SDC) flow/setup.tcl tools/synth.tcl

$(L8ECO_NETLIST): $(L8ECO_BUILD)/synth.stamp
	$(call run,synth,$(SYNTHESIZE) $(L8ECO_SRC)/rtl/files.f $(SDC) $(L8ECO_BUILD)/synth,$(L8ECO_BUILD))

l8-eco1-synth: $(L8ECO_NETLIST)

# run-time views of the macros
$(VIEWS)/fakeregfile_128x64.lef: flow/macro_views.tcl
	tclsh flow/macro_views.tcl

# layout stages: each reads the previous stage's database. A stage is redone when the hash of its scripts and of the
# stages before it changes, never for a date alone. Arguments: the level's folder, the stage, the stage before, its
# script, more inputs, what must exist before it runs, and the layout command with the level's environment.
define stage
$(1)/$(2).stamp: $(1)/$(3).stamp FORCE
	@scripts/stamp $$@ $(1)/$(3).stamp flow/$(4).tcl $(FLOW_COMMON) $(5) $(SETTINGS.$(notdir $(1)))

$(1)/$(2).odb: $(1)/$(2).stamp | $(6)
	$$(call run,$(2),$(7) flow/$(4).tcl,$(1))
endef

# the stages from the scan swap to the finished block, alike at both levels
define back_end
$(eval $(call stage,$(1),scan,floorplan,scan_swap,,$(1)/floorplan.odb,$(2)))
$(eval $(call stage,$(1),global,scan,global_place,,$(1)/scan.odb,$(2)))
$(eval $(call stage,$(1),stitch,global,scan_stitch,,$(1)/global.odb,$(2)))
$(eval $(call stage,$(1),spares,stitch,spares,flow/spare_plan.tcl,$(1)/stitch.odb,$(2)))
$(eval $(call stage,$(1),place,spares,detail_place,,$(1)/spares.odb,$(2)))
$(eval $(call stage,$(1),cts,place,clock,,$(1)/place.odb,$(2)))
$(eval $(call stage,$(1),route,cts,route,,$(1)/cts.odb,$(2)))
$(eval $(call stage,$(1),eco,route,eco,,$(1)/route.odb,$(2)))
$(eval $(call stage,$(1),final,eco,finish,flow/merge_gds.py,$(1)/eco.odb,$(2)))
endef

$(eval $(call stage,$(BUILD),floorplan,synth,floorplan,flow/pins.tcl flow/macros.tcl flow/grid.tcl flow/macro_views.tcl,\
    $(NETLIST) $(VIEWS)/fakeregfile_128x64.lef,$(LAYOUT)))
$(eval $(call back_end,$(BUILD),$(LAYOUT)))

# The final revision takes outline, pins, macros, taps and grid from the base's floorplan, and places and routes its
# own netlist afresh with the base's scripts and settings.
FINAL_LAYOUT := FLOW_OUT=$(FINAL_BUILD) FLOW_NETLIST=$(FINAL_NETLIST) FLOW_BASE=$(BUILD) $(LAYOUT)

$(FINAL_BUILD)/floorplan.stamp: $(FINAL_BUILD)/synth.stamp $(BUILD)/floorplan.stamp FORCE
	@scripts/stamp $@ $(FINAL_BUILD)/synth.stamp $(BUILD)/floorplan.stamp flow/floorplan_from_base.tcl $(FLOW_COMMON)

$(FINAL_BUILD)/floorplan.odb: $(FINAL_BUILD)/floorplan.stamp | $(FINAL_NETLIST) $(BUILD)/floorplan.odb
	$(call run,floorplan,$(FINAL_LAYOUT) flow/floorplan_from_base.tcl,$(FINAL_BUILD))

$(eval $(call back_end,$(FINAL_BUILD),$(FINAL_LAYOUT)))

# The derivative sizes its own outline from its netlist, with the block's floorplan scripts.
L8_LAYOUT := FLOW_OUT=$(L8_BUILD) FLOW_NETLIST=$(L8_NETLIST) FLOW_SETTINGS=flow/setup_l8.tcl $(LAYOUT)

$(eval $(call stage,$(L8_BUILD),floorplan,synth,floorplan,flow/pins.tcl flow/macros.tcl flow/grid.tcl flow/macro_views.tcl,\
    $(L8_NETLIST) $(VIEWS)/fakeregfile_128x64.lef,$(L8_LAYOUT)))
$(eval $(call back_end,$(L8_BUILD),$(L8_LAYOUT)))

l8-floorplan: $(L8_BUILD)/floorplan.odb
l8-place: $(L8_BUILD)/place.odb
l8-cts: $(L8_BUILD)/cts.odb
l8-route: $(L8_BUILD)/route.odb
l8-final: $(L8_BUILD)/final.odb

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb

final-floorplan: $(FINAL_BUILD)/floorplan.odb
final-place: $(FINAL_BUILD)/place.odb
final-cts: $(FINAL_BUILD)/cts.odb
final-route: $(FINAL_BUILD)/route.odb
final-final: $(FINAL_BUILD)/final.odb

# hand-off views, one corner a session, and the constraints of each mode. With GDS, netlist and SPEF of the
# finished block they are the level's hand-off.
MODES := func shift

define views
	$(call run,views-slow,VIEW_CORNER=slow $(2) flow/views.tcl,$(1))
	$(call run,views-fast,VIEW_CORNER=fast $(2) flow/views.tcl,$(1))
	$(call run,views-shift-slow,VIEW_CORNER=slow SIGNOFF_MODE=shift $(2) flow/views.tcl,$(1))
	$(call run,views-shift-fast,VIEW_CORNER=fast SIGNOFF_MODE=shift $(2) flow/views.tcl,$(1))
	$(foreach mode,$(MODES),$(call run,views-$(mode),SIGNOFF_MODE=$(mode) $(2) flow/mode_sdc.tcl,$(1))
	)
	@cd $(1) && ls final.gds final.v final.spef views/$(TOP).lef views/$(TOP)_slow.lib views/$(TOP)_fast.lib \
	    views/$(TOP)_shift_slow.lib views/$(TOP)_shift_fast.lib $(foreach mode,$(MODES),views/$(TOP)_$(mode).sdc)
endef

views: $(BUILD)/final.odb
	$(call views,$(BUILD),$(LAYOUT))

final-views: $(FINAL_BUILD)/final.odb
	$(call views,$(FINAL_BUILD),$(FINAL_LAYOUT))

# The derivative's hand-off carries a cell name of its own, so that one library can hold both list sizes: its GDS,
# netlist, abstract, models and constraints in $(L8_BUILD)/handoff are copies of its files and views with the top
# cell, module, macro, library and cell renamed. The checks read the views under the block's own name.
L8_HANDOFF := $(L8_BUILD)/handoff

l8-views: $(L8_BUILD)/final.odb
	$(call views,$(L8_BUILD),$(L8_LAYOUT))
	@rm -rf $(L8_HANDOFF) && mkdir -p $(L8_HANDOFF)
	$(PYTHON_EXE) scripts/rename_cell.py --cell $(TOP) --name $(L8_TOP) --from $(L8_BUILD) --to $(L8_HANDOFF)

# the views read back against the routed layout: the abstract's pins and straps, each model's arcs and the GDS's labels
check-views:
	$(TIMER) flow/read_views.tcl

final-check-views:
	FLOW_OUT=$(FINAL_BUILD) $(TIMER) flow/read_views.tcl

# the timing models against the routed netlist and its parasitics, each as the instance of a generated parent, in
# both modes, setup at SS and hold at FF (flow/correlate.tcl, scripts/check_models.py). Three rounds of four sessions
# side by side: the block alone, which writes its constraints as read; the netlist, which measures the clocks'
# arrivals at the reference registers; the model, which takes them.
CORRELATE_CASES := func_slow func_fast shift_slow shift_fast

# $(call correlate,FOLDER,SET-UP,LABEL,MORE ENVIRONMENT,CASES)
define correlate
	@echo "$(notdir $(1)) correlate $(3)"; pids=""; for case in $(5); do \
	    FLOW_OUT=$(1) CORRELATE_SETUP=$(2) CORRELATE_CORNER=$${case#*_} SIGNOFF_MODE=$${case%_*} $(4) \
	        $(CORRELATE_TIMER) flow/correlate.tcl > $(1)/logs/correlate-$(3)-$$case.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(1)/logs/correlate-$(3)-*.log; echo "correlate $(3) failed"; exit 1; fi
endef

define check_models
	@rm -rf $(1)/correlate && mkdir -p $(1)/correlate $(1)/logs
	python3 scripts/parent.py $(1)/final.v $(1)/final.spef --top $(TOP) --out-netlist $(1)/correlate/parent.v \
	    --out-spef $(1)/correlate/parent.spef
	$(call correlate,$(1),block,block,$(2),$(CORRELATE_CASES))
	$(call correlate,$(1),netlist,netlist,$(2),$(CORRELATE_CASES))
	$(call correlate,$(1),model,model,$(2),$(CORRELATE_CASES))
	@python3 scripts/check_models.py $(1)/correlate > $(1)/correlate/check.txt; \
	status=$$?; cat $(1)/correlate/check.txt; exit $$status
endef

# the bad input: the func models with the arcs of pt_in_* cut by 20 ps, which must fail on that group alone
define check_models_fails
	@mkdir -p $(1)/correlate/cut
	$(foreach corner,slow fast,python3 scripts/cut_arcs.py $(1)/views/$(TOP)_$(corner).lib \
	    $(1)/correlate/cut/$(TOP)_$(corner).lib --pins 'pt_in_*' --by 20 &&) true
	$(call correlate,$(1),model,cut,$(2) CORRELATE_LABEL=cut CORRELATE_MODEL=$(1)/correlate/cut/$(TOP)_$${case#*_}.lib,\
	    func_slow func_fast)
	@python3 scripts/check_models.py $(1)/correlate --modes func --model cut > $(1)/correlate/cut/check.txt; \
	status=$$?; cat $(1)/correlate/cut/check.txt; \
	failed=$$(grep -c 'FAIL: [0-9.]* ps ' $(1)/correlate/cut/check.txt); \
	cut=$$(grep -c ' pt_in .*FAIL: .* optimistic' $(1)/correlate/cut/check.txt); \
	if [ $$status -eq 1 ] && [ $$failed -eq 2 ] && [ $$cut -eq 2 ]; then \
	    echo "the check fails on the cut model, on pt_in alone, as it must"; \
	else echo "the check did not fail on the cut model as it must"; exit 1; fi
endef

check-models:
	$(call check_models,$(BUILD))

final-check-models:
	$(call check_models,$(FINAL_BUILD))

check-models-fails: check-models
	$(call check_models_fails,$(BUILD))

final-check-models-fails: final-check-models
	$(call check_models_fails,$(FINAL_BUILD))

# checks of the placed design
early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def $(EARLY_CORES)

final-early: $(FINAL_BUILD)/place.odb
	signoff run $(FINAL_CONFIG) --early $(FINAL_BUILD)/place.def $(EARLY_CORES)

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

# equivalence of the placed netlist, the flow's last before the clock tree, with the level's RTL
equiv: $(BUILD)/place.odb
	$(call run,equiv-place,$(EQUIVALENCE) $(BUILD)/equiv/place $(BUILD)/place.v $(BUILD)/synth/stages,$(BUILD))

equiv-synth: $(NETLIST)
	$(call run,equiv-synth,$(EQUIVALENCE) $(BUILD)/equiv/synth $(NETLIST) $(BUILD)/synth/stages,$(BUILD))

final-equiv: $(FINAL_BUILD)/place.odb
	$(call run,equiv-place,$(EQUIVALENCE) $(FINAL_BUILD)/equiv/place $(FINAL_BUILD)/place.v $(FINAL_BUILD)/synth/stages \
	    $(FINAL_SRC)/rtl/files.f,$(FINAL_BUILD))

check-scripts:
	python3 scripts/test_checks.py --out build/checks/tests

check-cases:
	python3 tests/cases/checks/make_cases.py --check

# the block's own checks that signoff does not make, on the placed design or, with CHECKED=final, the routed one.
# SPARES_USED names the spare cells that an ECO has taken.
# Arguments: the targets' prefix, the level's folder, its synthesized netlist, its sources, the checks' folder, the
# options of the floorplan and pin checks, and the stage checked where it is not CHECKED. The final level's netlist
# may fill 48% of the base's outline, and its pins must equal the base's.
CHECKED ?= place
SPARES_USED ?=
SPARES_OPTIONS ?=
CHECK_ENV ?=

define checks
$(1)check-floorplan: $(2)/place.odb
	$$(CHECK_ENV) tclsh scripts/check_floorplan.tcl -def $(2)/place.def -netlist $(3) $(6)

$(1)check-scan: $(2)/$(or $(9),$(CHECKED)).odb
	python3 scripts/check_scan_chains.py $(2)/$(or $(9),$(CHECKED)).v --order $(2)/reports/scan_chains.rpt \
	    --hold rst_n=1 --hold apb_presetn=1 --macros $(4)/rtl/macros.f --out $(5)/scan

$(1)check-known-rtl: $(4)/rtl/files.f
	python3 scripts/check_known_outputs.py --files $(4)/rtl/files.f --macros $(4)/rtl/macros.f --out $(5)/known_rtl

$(1)check-known-netlist: $(2)/$(or $(9),$(CHECKED)).odb
	python3 scripts/check_known_outputs.py --netlist $(2)/$(or $(9),$(CHECKED)).v --macros $(4)/rtl/macros.f --out $(5)/known_netlist

$(1)check-slvt: $(2)/$(or $(9),$(CHECKED)).odb
	python3 scripts/check_slvt_share.py $(2)/$(or $(9),$(CHECKED)).def --max 35

$(1)check-passthru: $(2)/$(or $(9),$(CHECKED)).odb
	python3 scripts/check_passthru.py $(3)
	python3 scripts/check_passthru.py $(2)/$(or $(9),$(CHECKED)).v --scan yes

$(1)check-pins: $(2)/$(or $(9),$(CHECKED)).odb $(7)
	python3 scripts/check_pins.py $(2)/$(or $(9),$(CHECKED)).def $(8)

$(1)check-spares: $(2)/$(or $(9),$(CHECKED)).odb
	python3 scripts/check_spares.py $(2)/$(or $(9),$(CHECKED)).def $$(SPARES_OPTIONS) --used $$(SPARES_USED)

# clock skew and insertion delay of clk at SS, the limits of the specification's clock section
$(1)check-clock: $(2)/final.odb
	CLOCK_DB=$(2)/final.odb CLOCK_SPEF=$(2)/final.spef CLOCK_SKEW_MAX_PS=50 CLOCK_MACRO_SKEW_MAX_PS=50 \
	    CLOCK_LATENCY_MAX_PS=350 $$(TIMER) scripts/check_clock_tree.tcl
endef

$(eval $(call checks,,$(BUILD),$(NETLIST),.,build/checks,,,))
$(eval $(call checks,final-,$(FINAL_BUILD),$(FINAL_NETLIST),$(FINAL_SRC),build/checks/final,-utilization-max 0.48,\
    $(BUILD)/floorplan.odb,--base $(BUILD)/floorplan.def))

# The derivative's netlist may fill 48% of its own outline after its freeze. Its pins keep the block's edges and bus
# order, and sign-off's frozen check compares their order with the base revision's.
$(eval $(call checks,l8-,$(L8_BUILD),$(L8_NETLIST),$(L8_SRC),build/checks/l8,-utilization-max 0.48,,))
l8-check-floorplan: CHECK_ENV = FLOW_SETTINGS=flow/setup_l8.tcl
l8-check-spares: SPARES_OPTIONS = --plan flow/spare_plan_l8.tcl

l8-check-views:
	FLOW_OUT=$(L8_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl $(TIMER) flow/read_views.tcl

# The hand-off read back under its own cell name. flow/read_views.tcl reads its abstract, func models and GDS against
# the routed DEF, through links that give them a level's file names, with the cell name as the top, and
# flow/read_handoff.tcl reads every model, the netlist linked, its SPEF and the constraints of both modes.
# $(call check_handoff,HAND-OFF FOLDER,WORK FOLDER,CELL NAME,LEVEL FOLDER[,SETTINGS])
define check_handoff
rm -rf $(2) && mkdir -p $(2)/views && echo 'source $(or $(5),flow/setup_l8.tcl); set top $(3)' > $(2)/settings.tcl && \
ln -s $(abspath $(4)/final.def) $(2)/final.def && ln -s $(abspath $(1)/$(3).gds) $(2)/final.gds && \
ln -s $(abspath $(1)/$(3).v) $(2)/final.v && \
ln -s $(abspath $(4)/views/constraints_func.sdc) $(2)/views && \
ln -s $(abspath $(addprefix $(1)/$(3),.lef _slow.lib _fast.lib)) $(2)/views && \
{ views=0; handoff=0; \
FLOW_OUT=$(2) FLOW_SETTINGS=$(2)/settings.tcl $(TIMER) flow/read_views.tcl > $(2)/views.log 2>&1 || views=$$?; \
HANDOFF=$(1) HANDOFF_CELL=$(3) FLOW_OUT=$(2) FLOW_SETTINGS=$(or $(5),flow/setup_l8.tcl) $(TIMER) flow/read_handoff.tcl \
    > $(2)/handoff.log 2>&1 || handoff=$$?; \
grep -h '^pass \|^FAIL \|^\[ERROR \|^read_views: \|^read_handoff: \|CHECK' $(2)/views.log $(2)/handoff.log; \
test $$views -eq 0 -a $$handoff -eq 0; }
endef

L8_HANDOFF_BAD := build/checks/l8/handoff_bad
.PHONY: l8-check-handoff l8-check-handoff-fails

l8-check-handoff:
	@$(call check_handoff,$(L8_HANDOFF),build/checks/l8/handoff,$(L8_TOP),$(L8_BUILD))

# the bad input: a copy of the hand-off whose shift model at FF keeps the block's cell name, which must fail on that
# model alone
l8-check-handoff-fails:
	@rm -rf $(L8_HANDOFF_BAD) && mkdir -p $(L8_HANDOFF_BAD)/files
	@for file in $(abspath $(L8_HANDOFF))/*; do ln -s $$file $(L8_HANDOFF_BAD)/files; done
	@bad=$(L8_HANDOFF_BAD)/files/$(L8_TOP)_shift_fast.lib; rm -f $$bad; \
	sed 's/^\(\s*cell\s*(\s*"\)$(L8_TOP)"/\1$(TOP)"/' $(L8_HANDOFF)/$(L8_TOP)_shift_fast.lib > $$bad; \
	grep -q '^\s*cell\s*(\s*"$(TOP)"' $$bad || { echo "no cell under the name $(TOP) in $$bad"; exit 1; }
	@status=0; ( $(call check_handoff,$(L8_HANDOFF_BAD)/files,$(L8_HANDOFF_BAD)/check,$(L8_TOP),$(L8_BUILD)) ) \
	    > $(L8_HANDOFF_BAD)/check.log 2>&1 || status=$$?; cat $(L8_HANDOFF_BAD)/check.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL ' $(L8_HANDOFF_BAD)/check.log) -eq 1 ] \
	        && grep -q '^FAIL liberty_shift_fast .* cells $(TOP),' $(L8_HANDOFF_BAD)/check.log \
	        && grep -q '^VIEW CHECK PASSED' $(L8_HANDOFF_BAD)/check.log; then \
	    echo "the check fails on the model left under the name $(TOP), and on it alone, as it must"; \
	else echo "the check did not fail on the bad copy as it must"; exit 1; fi

l8-check-models:
	$(call check_models,$(L8_BUILD),FLOW_SETTINGS=flow/setup_l8.tcl)

l8-check-models-fails: l8-check-models
	$(call check_models_fails,$(L8_BUILD),FLOW_SETTINGS=flow/setup_l8.tcl)

# static IR drop of the placed grid, the block's own estimate ahead of routing: the instances' power
# (flow/ir_power.tcl), then the drop (flow/ir_place.tcl). IR_STAGE=final reads the routed layout instead.
IR_STAGE ?= place
L8_IR := FLOW_OUT=$(L8_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl IR_STAGE=$(IR_STAGE)

l8-ir-place: $(L8_BUILD)/place.odb
	$(call run,ir-power-$(IR_STAGE),$(L8_IR) $(TIMER) -threads 4 flow/ir_power.tcl,$(L8_BUILD))
	$(call run,ir-place-$(IR_STAGE),$(L8_IR) $(GRID_ANALYSIS) flow/ir_place.tcl,$(L8_BUILD))
	@grep -h '^macro supply\|^worst\|^PASS\|^FAIL' $(L8_BUILD)/logs/ir-place-$(IR_STAGE).log

# the bad input: the derivative placed on the grid of its first sign-off run (tests/cases/ir/l8_first_grid.tcl),
# on which the estimate must fail
L8_IR_BAD := build/checks/l8/ir_first_grid
L8_IR_BAD_LAYOUT := FLOW_OUT=$(L8_IR_BAD) FLOW_NETLIST=$(L8_NETLIST) FLOW_SETTINGS=tests/cases/ir/l8_first_grid.tcl

l8-ir-place-fails: $(L8_NETLIST) $(VIEWS)/fakeregfile_128x64.lef
	@rm -rf $(L8_IR_BAD) && mkdir -p $(L8_IR_BAD)
	$(call run,floorplan,$(L8_IR_BAD_LAYOUT) $(LAYOUT) flow/floorplan.tcl,$(L8_IR_BAD))
	$(call run,scan,$(L8_IR_BAD_LAYOUT) $(LAYOUT) flow/scan_swap.tcl,$(L8_IR_BAD))
	$(call run,global,$(L8_IR_BAD_LAYOUT) $(LAYOUT) flow/global_place.tcl,$(L8_IR_BAD))
	$(call run,stitch,$(L8_IR_BAD_LAYOUT) $(LAYOUT) flow/scan_stitch.tcl,$(L8_IR_BAD))
	$(call run,spares,$(L8_IR_BAD_LAYOUT) $(LAYOUT) flow/spares.tcl,$(L8_IR_BAD))
	$(call run,place,$(L8_IR_BAD_LAYOUT) $(LAYOUT) flow/detail_place.tcl,$(L8_IR_BAD))
	$(call run,ir-power,$(L8_IR_BAD_LAYOUT) $(TIMER) -threads 4 flow/ir_power.tcl,$(L8_IR_BAD))
	@status=0; $(L8_IR_BAD_LAYOUT) $(GRID_ANALYSIS) flow/ir_place.tcl > $(L8_IR_BAD)/logs/ir-place.log 2>&1 \
	    || status=$$?; grep -h '^macro supply\|^worst\|^PASS\|^FAIL\|^Error' $(L8_IR_BAD)/logs/ir-place.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL static drop' $(L8_IR_BAD)/logs/ir-place.log; then \
	    echo "the estimate fails on the first grid, as it must"; else echo "the estimate did not fail on the first grid"; exit 1; fi
	@status=0; $(L8_IR_BAD_LAYOUT) CHECK_STAGE=floorplan $(TIMER) scripts/check_macro_straps.tcl \
	    > $(L8_IR_BAD)/logs/macro-straps.log 2>&1 || status=$$?; grep -h '^FAIL\|^MACRO' $(L8_IR_BAD)/logs/macro-straps.log; \
	if [ $$status -eq 1 ] && grep -q '^MACRO STRAPS FAILED' $(L8_IR_BAD)/logs/macro-straps.log; then \
	    echo "the strap check fails on the first grid, as it must"; else echo "the strap check did not fail on the first grid"; exit 1; fi

# a strap of each rail on M7, M8 and M9 over every macro of the routed derivative, as its grid script requires
l8-check-macro-straps:
	FLOW_OUT=$(L8_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl CHECK_STAGE=final $(TIMER) scripts/check_macro_straps.tcl

l8-early: $(L8_BUILD)/place.odb
	signoff run $(L8_CONFIG) --early $(L8_BUILD)/place.def $(EARLY_CORES)

l8-equiv: $(L8_BUILD)/place.odb
	$(call run,equiv-place,$(EQUIVALENCE) $(L8_BUILD)/equiv/place $(L8_BUILD)/place.v $(L8_BUILD)/synth/stages \
	    $(L8_SRC)/rtl/files.f,$(L8_BUILD))

# ECO revision's layout: the final revision's routed database, changed in metal by the spares' table. The connect
# stage connects the spares and routes the changed nets globally, route routes them in detail, and final writes the
# level's files without new fill. Each stage saves its database, so a rerun starts at the stage whose inputs changed.
ECO1_TABLE := eco/final_eco1_spares.tsv
ECO1_LAYOUT := FLOW_OUT=$(ECO1_BUILD) FLOW_BASE=$(FINAL_BUILD) ECO_TABLE=$(ECO1_TABLE) $(LAYOUT)

$(ECO1_BUILD)/connect.stamp: $(FINAL_BUILD)/final.stamp FORCE
	@scripts/stamp $@ $(FINAL_BUILD)/final.stamp flow/metal_eco.tcl $(ECO1_TABLE) $(FLOW_COMMON)

$(ECO1_BUILD)/connect.odb: $(ECO1_BUILD)/connect.stamp | $(FINAL_BUILD)/final.odb
	$(call run,connect,$(ECO1_LAYOUT) flow/metal_eco.tcl,$(ECO1_BUILD))

$(eval $(call stage,$(ECO1_BUILD),route,connect,metal_eco_route,,$(ECO1_BUILD)/connect.odb,$(ECO1_LAYOUT)))
$(eval $(call stage,$(ECO1_BUILD),final,route,metal_eco_finish,flow/merge_gds.py $(ECO1_TABLE),\
    $(ECO1_BUILD)/route.odb,$(ECO1_LAYOUT)))

eco1: $(ECO1_BUILD)/final.odb

# the nets that the table takes from the final revision carry the functions that it states
eco1-match: $(FINAL_BUILD)/final.odb
	python3 scripts/match_nets.py $(FINAL_BUILD)/final.v @eco/final_eco1_terms.txt

eco1-views: $(ECO1_BUILD)/final.odb
	$(call views,$(ECO1_BUILD),$(ECO1_LAYOUT))

eco1-check-views:
	FLOW_OUT=$(ECO1_BUILD) $(TIMER) flow/read_views.tcl

eco1-check-models:
	$(call check_models,$(ECO1_BUILD))

eco1-check-models-fails: eco1-check-models
	$(call check_models_fails,$(ECO1_BUILD))

$(eval $(call checks,eco1-,$(ECO1_BUILD),$(ECO1_NETLIST),$(ECO1_SRC),build/checks/eco1,-utilization-max 0.48,\
    $(BUILD)/floorplan.odb,--base $(BUILD)/floorplan.def,final))

# the spares that the table takes are used, the rest stay tied
eco1-check-spares: SPARES_USED = $(shell grep -o '^spare_[^[:space:]]*' $(ECO1_TABLE))

# shapes added and removed on each GDS layer against the final revision; the cells' own layers may not change
eco1-masks: $(ECO1_BUILD)/final.odb
	@mkdir -p $(ECO1_BUILD)/reports
	$(PYTHON_EXE) scripts/gds_layers.py $(FINAL_BUILD)/final.gds $(ECO1_BUILD)/final.gds --fixed base \
	    --names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(ECO1_BUILD)/reports/masks.txt; \
	status=$$?; cat $(ECO1_BUILD)/reports/masks.txt; exit $$status

# the routed ECO revision with the nets that the ECO made and routed again drawn over its cells
doc/layout_eco1.png: $(ECO1_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 \
	    PICTURE_NETS=$(ECO1_BUILD)/reports/eco_changes.rpt openroad -gui -exit -no_init flow/picture.tcl \
	    > $(ECO1_BUILD)/logs/layout-picture.log 2>&1

eco1-signoff: $(ECO1_BUILD)/final.odb eco1-views eco1-synth
	signoff run $(ECO1_CONFIG) -j 7 $(SIGNOFF_FLAGS) --out build/signoff-eco1

# the testbench with coverage and mutants, at each level
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: $(VIEWS)/fakeregfile_128x64.lef
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench $(BENCH_CORES)

final-bench: $(VIEWS)/fakeregfile_128x64.lef $(FINAL_SRC)/rtl/files.f
	signoff run $(FINAL_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench-final $(BENCH_CORES)

eco1-bench: $(VIEWS)/fakeregfile_128x64.lef $(ECO1_SRC)/rtl/files.f
	signoff run $(ECO1_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench-eco1 $(BENCH_CORES)

l8-bench: $(VIEWS)/fakeregfile_128x64.lef $(L8_SRC)/rtl/files.f
	signoff run $(L8_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench-l8 $(BENCH_CORES)

l8-eco1-bench: $(VIEWS)/fakeregfile_128x64.lef $(L8ECO_SRC)/rtl/files.f
	signoff run $(L8ECO_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench-l8-eco1 $(BENCH_CORES)

# the bench against a short list of mutations of the lines that the ECO changed, which the sign-off draw may miss
eco1-mutate-changes: $(ECO1_SRC)/rtl/files.f
	python3 scripts/mutate_changes.py --source $(ECO1_SRC) --design designs/$(ECO1_TOP).json \
	    --out build/checks/eco1/mutations --parallel 4 --jobs 3

# The derivative's functional ECO, made in its routed database of release 1.3. scripts/eco_cones.py compares the
# derivative's synthesized netlist with the changed RTL's and writes the patch: the cones of the endpoints whose
# function changed. The connect stage adds them with every start cell locked, sweeps the dead gates, gives each new
# register its clock leaf and scan link, and routes the changed nets globally; route routes them in detail, eco
# repairs timing on the routed database, and final puts the fill back and writes the level's files.
L8ECO_PATCH := $(L8ECO_BUILD)/eco_patch.txt
SETTINGS.$(L8ECO_TOP) := $(SETTINGS.$(L8_TOP))
L8ECO_LAYOUT := FLOW_OUT=$(L8ECO_BUILD) FLOW_BASE=$(L8_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl ECO_PATCH=$(L8ECO_PATCH) \
    $(LAYOUT)

$(L8ECO_BUILD)/connect.stamp: $(L8_BUILD)/final.stamp $(L8ECO_BUILD)/synth.stamp FORCE
	@scripts/stamp $@ $(L8_BUILD)/final.stamp $(L8ECO_BUILD)/synth.stamp flow/func_eco.tcl scripts/eco_cones.py \
	    scripts/netlist.py $(FLOW_COMMON) $(SETTINGS.$(L8ECO_TOP))

$(L8ECO_BUILD)/connect.odb: $(L8ECO_BUILD)/connect.stamp | $(L8_BUILD)/final.odb $(L8ECO_NETLIST)
	$(call run,cones,python3 scripts/eco_cones.py --old $(L8_NETLIST) --old-registers $(L8_BUILD)/synth/registers.tsv \
	    --new $(L8ECO_NETLIST) --new-registers $(L8ECO_BUILD)/synth/registers.tsv --out $(L8ECO_PATCH),$(L8ECO_BUILD))
	$(call run,connect,$(L8ECO_LAYOUT) flow/func_eco.tcl,$(L8ECO_BUILD))

$(eval $(call stage,$(L8ECO_BUILD),route,connect,func_eco_route,,$(L8ECO_BUILD)/connect.odb,$(L8ECO_LAYOUT)))
$(eval $(call stage,$(L8ECO_BUILD),eco,route,func_eco_repair,,$(L8ECO_BUILD)/route.odb,$(L8ECO_LAYOUT)))
$(eval $(call stage,$(L8ECO_BUILD),final,eco,func_eco_finish,flow/merge_gds.py,$(L8ECO_BUILD)/eco.odb,$(L8ECO_LAYOUT)))

l8-eco1: $(L8ECO_BUILD)/final.odb

# its views, with hand-off copies under its own cell name, read back
L8ECO_HANDOFF := $(L8ECO_BUILD)/handoff

l8-eco1-views: $(L8ECO_BUILD)/final.odb
	$(call views,$(L8ECO_BUILD),$(L8ECO_LAYOUT))
	@rm -rf $(L8ECO_HANDOFF) && mkdir -p $(L8ECO_HANDOFF)
	$(PYTHON_EXE) scripts/rename_cell.py --cell $(TOP) --name $(L8ECO_TOP) --from $(L8ECO_BUILD) --to $(L8ECO_HANDOFF)

l8-eco1-check-views:
	FLOW_OUT=$(L8ECO_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl $(TIMER) flow/read_views.tcl

l8-eco1-check-handoff:
	@$(call check_handoff,$(L8ECO_HANDOFF),build/checks/l8-eco1/handoff,$(L8ECO_TOP),$(L8ECO_BUILD))

l8-eco1-check-models:
	$(call check_models,$(L8ECO_BUILD),FLOW_SETTINGS=flow/setup_l8.tcl)

l8-eco1-check-models-fails: l8-eco1-check-models
	$(call check_models_fails,$(L8ECO_BUILD),FLOW_SETTINGS=flow/setup_l8.tcl)

# the block's own checks on the routed level; the changed RTL's netlist must fill at most 48% of the outline
$(eval $(call checks,l8-eco1-,$(L8ECO_BUILD),$(L8ECO_NETLIST),$(L8ECO_SRC),build/checks/l8-eco1,-utilization-max 0.48,,,final))
l8-eco1-check-spares: SPARES_OPTIONS = --plan flow/spare_plan_l8.tcl

# The floorplan check is read for its netlist utilization alone: its structural trace of the chains stops at the
# routed scan outputs, on the derivative's routed DEF as on this one, and l8-eco1-check-scan shifts the chains.
l8-eco1-check-utilization: $(L8ECO_BUILD)/final.odb
	@mkdir -p build/checks/l8-eco1
	@FLOW_SETTINGS=flow/setup_l8.tcl tclsh scripts/check_floorplan.tcl -def $(L8ECO_BUILD)/final.def \
	    -netlist $(L8ECO_NETLIST) -utilization-max 0.48 > build/checks/l8-eco1/floorplan.log 2>&1 || true
	@grep '^pass netlist_utilization \|^FAIL netlist_utilization ' build/checks/l8-eco1/floorplan.log \
	    || { cat build/checks/l8-eco1/floorplan.log; echo "no netlist utilization in the floorplan check"; exit 1; }
	@grep -q '^pass netlist_utilization ' build/checks/l8-eco1/floorplan.log

l8-eco1-check-macro-straps:
	FLOW_OUT=$(L8ECO_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl CHECK_STAGE=final $(TIMER) scripts/check_macro_straps.tcl

# the configuration's frozen except list names exactly the gates that this build of the ECO swept, and the check
# fails on a copy of the configuration that leaves one of them out
l8-eco1-check-except: $(L8ECO_BUILD)/final.odb
	python3 scripts/frozen_except.py $(L8ECO_BUILD)/reports/frozen_except.txt $(L8ECO_CONFIG) --check

l8-eco1-check-except-fails: $(L8ECO_BUILD)/final.odb
	@mkdir -p build/checks/l8-eco1
	@awk '/^except = \[/ { print; getline; sub(/"[^"]*", /, ""); print; next } { print }' $(L8ECO_CONFIG) \
	    > build/checks/l8-eco1/except_bad.toml
	@status=0; python3 scripts/frozen_except.py $(L8ECO_BUILD)/reports/frozen_except.txt \
	    build/checks/l8-eco1/except_bad.toml --check || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the check fails on the list with a gate left out, as it must"; \
	else echo "the check did not fail on the list with a gate left out"; exit 1; fi

# the routed netlist proved equal to the changed RTL
l8-eco1-equiv: $(L8ECO_BUILD)/final.odb
	$(call run,equiv-final,$(EQUIVALENCE) $(L8ECO_BUILD)/equiv/final $(L8ECO_BUILD)/final.v $(L8ECO_BUILD)/synth/stages \
	    $(L8ECO_SRC)/rtl/files.f,$(L8ECO_BUILD))

# the routed level with the new cells and the nets that the change made and routed again drawn over its cells
doc/layout_l8_eco1.png: $(L8ECO_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L8ECO_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 \
	    PICTURE_NETS=$(L8ECO_BUILD)/reports/eco_changes.rpt openroad -gui -exit -no_init flow/picture.tcl \
	    > $(L8ECO_BUILD)/logs/layout-picture.log 2>&1

# the sign-off command on the level alone, then the block's own checks on it
L8ECO_CHECKS = $(SIGNOFF_CHECKS) check-utilization check-macro-straps check-handoff check-except check-except-fails equiv

l8-eco1-signoff: $(L8ECO_BUILD)/final.odb l8-eco1-views $(L8ECO_NETLIST)
	@status=0; $(MAKE) --no-print-directory l8-eco1-signoff-run || status=1; \
	$(MAKE) -k --no-print-directory CHECKED=final $(addprefix l8-eco1-,$(L8ECO_CHECKS)) || status=1; \
	exit $$status

l8-eco1-signoff-run:
	$(call l8_run,$(SIGNOFF_FLAGS),signoff,$(L8ECO_CONFIG),$(L8ECO_TOP))

l8-eco1-release: $(L8ECO_BUILD)/final.odb
	$(call l8_run,--release $(RELEASE_FLAGS) --out build/release/$(L8ECO_TOP),release,$(L8ECO_CONFIG),$(L8ECO_TOP))

# the bad input: a mutation that changes nothing must be reported as surviving, with exit 1
eco1-mutate-changes-fails: $(ECO1_SRC)/rtl/files.f
	@status=0; python3 scripts/mutate_changes.py --source $(ECO1_SRC) --design designs/$(ECO1_TOP).json \
	    --mutations tests/cases/mutations/eco1_noop.txt --out build/checks/eco1/mutations_noop \
	    > build/checks/eco1/mutations_noop.log 2>&1 || status=$$?; cat build/checks/eco1/mutations_noop.log; \
	if [ $$status -eq 1 ] && grep -q '^unchanged_status: SURVIVED' build/checks/eco1/mutations_noop.log; then \
	    echo "the no-op mutation survives, as it must"; else echo "the no-op mutation was not reported as surviving"; exit 1; fi

# the derivative's bench against mutations of what it adds at list size 8, on 4 cores
.PHONY: l8-mutate-changes

l8-mutate-changes: $(L8_SRC)/rtl/files.f
	python3 scripts/mutate_changes.py --source $(L8_SRC) --design designs/$(L8_TOP).json \
	    --mutations tests/cases/mutations/l8.txt --out build/checks/l8/mutations --parallel 2 --jobs 2

# the ECO's bench against mutations of the lines that its RTL patch changed, on 4 cores
.PHONY: l8-eco1-mutate-changes

l8-eco1-mutate-changes: $(L8ECO_SRC)/rtl/files.f
	python3 scripts/mutate_changes.py --source $(L8ECO_SRC) --design designs/$(L8ECO_TOP).json \
	    --mutations tests/cases/mutations/l8_eco1.txt --out build/checks/l8_eco1/mutations --parallel 4 --jobs 1

# Faster grade at 1.0 GHz: the ECO revision's copy with the grade's own patch applied after the ECO revision's,
# synthesized at the grade's period and placed and routed afresh in the base's outline with the base's pins, as the
# final revision is. flow/setup_1ghz.tcl sets the period and the grade's settings on top of the block's.
FAST_TOP := midge_pdec_final_1ghz
FAST_BUILD := build/$(FAST_TOP)
FAST_SRC := $(FAST_BUILD)/src
FAST_NETLIST := $(FAST_BUILD)/synth/$(TOP).v
FAST_CONFIG := signoff/$(FAST_TOP).toml
FAST_PATCHES := $(ECO1_PATCHES) eco/final_1ghz_rtl.patch
FAST_SETTINGS := flow/setup_1ghz.tcl
SETTINGS.$(FAST_TOP) := $(FAST_SETTINGS)

$(FAST_BUILD)/src.stamp: FORCE
	@scripts/stamp $@ $(FAST_PATCHES) rtl/files.f $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*)

$(FAST_SRC)/rtl/files.f: SOURCE_PATCHES := $(FAST_PATCHES)

fast-src: $(FAST_SRC)/rtl/files.f

$(FAST_BUILD)/synth.stamp: $(FAST_SRC)/rtl/files.f FORCE
	@scripts/stamp $@ $< $$(grep -v '^\s*\(#\|//\|$$\)' $< | sed 's|^|$(FAST_SRC)/|') $(SDC) flow/setup.tcl \
	    tools/synth.tcl $(FAST_SETTINGS)

$(FAST_NETLIST): $(FAST_BUILD)/synth.stamp
	$(call run,synth,FLOW_SETTINGS=$(FAST_SETTINGS) $(SYNTHESIZE) $(FAST_SRC)/rtl/files.f $(SDC) $(FAST_BUILD)/synth,\
	    $(FAST_BUILD))

fast-synth: $(FAST_NETLIST)

FAST_LAYOUT := FLOW_OUT=$(FAST_BUILD) FLOW_NETLIST=$(FAST_NETLIST) FLOW_BASE=$(BUILD) FLOW_SETTINGS=$(FAST_SETTINGS) \
    $(LAYOUT)

$(FAST_BUILD)/floorplan.stamp: $(FAST_BUILD)/synth.stamp $(BUILD)/floorplan.stamp FORCE
	@scripts/stamp $@ $(FAST_BUILD)/synth.stamp $(BUILD)/floorplan.stamp flow/floorplan_from_base.tcl $(FLOW_COMMON) \
	    $(SETTINGS.$(FAST_TOP))

$(FAST_BUILD)/floorplan.odb: $(FAST_BUILD)/floorplan.stamp | $(FAST_NETLIST) $(BUILD)/floorplan.odb
	$(call run,floorplan,$(FAST_LAYOUT) flow/floorplan_from_base.tcl,$(FAST_BUILD))

$(eval $(call back_end,$(FAST_BUILD),$(FAST_LAYOUT)))

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-cts fast-route fast-final

fast-floorplan: $(FAST_BUILD)/floorplan.odb
fast-place: $(FAST_BUILD)/place.odb
fast-cts: $(FAST_BUILD)/cts.odb
fast-route: $(FAST_BUILD)/route.odb
fast-final: $(FAST_BUILD)/final.odb

# static IR drop of the grade's placed grid, with the macros' power at 1.0 GHz (flow/setup_1ghz.tcl)
FAST_IR := FLOW_OUT=$(FAST_BUILD) FLOW_SETTINGS=$(FAST_SETTINGS) IR_STAGE=$(IR_STAGE)
.PHONY: fast-ir-place

fast-ir-place: $(FAST_BUILD)/place.odb
	$(call run,ir-power-$(IR_STAGE),$(FAST_IR) $(TIMER) -threads 4 flow/ir_power.tcl,$(FAST_BUILD))
	$(call run,ir-place-$(IR_STAGE),$(FAST_IR) $(GRID_ANALYSIS) flow/ir_place.tcl,$(FAST_BUILD))
	@grep -h '^macro supply\|^worst\|^PASS\|^FAIL' $(FAST_BUILD)/logs/ir-place-$(IR_STAGE).log

# its hand-off under its own cell name, read back, and its supply pins against the ECO revision's
FAST_HANDOFF := $(FAST_BUILD)/handoff
.PHONY: fast-views fast-check-views fast-check-handoff fast-check-models fast-check-models-fails fast-check-utilization
.PHONY: fast-check-macro-straps fast-check-supply-pins fast-check-supply-pins-fails fast-ir-place-fails fast-bench
.PHONY: fast-early fast-equiv fast-equiv-final fast-mutate-changes fast-signoff fast-signoff-run fast-release

fast-views: $(FAST_BUILD)/final.odb
	$(call views,$(FAST_BUILD),$(FAST_LAYOUT))
	@rm -rf $(FAST_HANDOFF) && mkdir -p $(FAST_HANDOFF)
	$(PYTHON_EXE) scripts/rename_cell.py --cell $(TOP) --name $(FAST_TOP) --from $(FAST_BUILD) --to $(FAST_HANDOFF)

fast-check-views:
	FLOW_OUT=$(FAST_BUILD) FLOW_SETTINGS=$(FAST_SETTINGS) $(TIMER) flow/read_views.tcl

fast-check-handoff:
	@$(call check_handoff,$(FAST_HANDOFF),build/checks/fast/handoff,$(FAST_TOP),$(FAST_BUILD),$(FAST_SETTINGS))

fast-check-models:
	$(call check_models,$(FAST_BUILD),FLOW_SETTINGS=$(FAST_SETTINGS))

fast-check-models-fails: fast-check-models
	$(call check_models_fails,$(FAST_BUILD),FLOW_SETTINGS=$(FAST_SETTINGS))

# the block's own checks on the placed grade, or with CHECKED=final the routed one; its netlist may fill 48% of the
# base's outline, and its pins must equal the base's
$(eval $(call checks,fast-,$(FAST_BUILD),$(FAST_NETLIST),$(FAST_SRC),build/checks/fast,-utilization-max 0.48,\
    $(BUILD)/floorplan.odb,--base $(BUILD)/floorplan.def))
fast-check-floorplan: CHECK_ENV = FLOW_SETTINGS=$(FAST_SETTINGS)

# The floorplan check on the routed level is read for its netlist utilization alone, since its trace of the chains
# stops at the routed scan outputs.
fast-check-utilization: $(FAST_BUILD)/final.odb
	@mkdir -p build/checks/fast
	@FLOW_SETTINGS=$(FAST_SETTINGS) tclsh scripts/check_floorplan.tcl -def $(FAST_BUILD)/final.def \
	    -netlist $(FAST_NETLIST) -utilization-max 0.48 > build/checks/fast/floorplan.log 2>&1 || true
	@grep '^pass netlist_utilization \|^FAIL netlist_utilization ' build/checks/fast/floorplan.log \
	    || { cat build/checks/fast/floorplan.log; echo "no netlist utilization in the floorplan check"; exit 1; }
	@grep -q '^pass netlist_utilization ' build/checks/fast/floorplan.log

fast-check-macro-straps:
	FLOW_OUT=$(FAST_BUILD) FLOW_SETTINGS=$(FAST_SETTINGS) CHECK_STAGE=final $(TIMER) scripts/check_macro_straps.tcl

# the supply pins of the grade's hand-off abstract are the ECO revision's, shape for shape, so that a parent wired
# for the block takes the grade
fast-check-supply-pins: fast-views eco1-views
	python3 scripts/supply_pins.py $(ECO1_BUILD)/views/$(TOP).lef $(FAST_HANDOFF)/$(FAST_TOP).lef

# the bad input: the derivative's abstract, whose M9 straps stand elsewhere, must fail
fast-check-supply-pins-fails: fast-views
	@status=0; python3 scripts/supply_pins.py $(L8_BUILD)/views/$(TOP).lef $(FAST_HANDOFF)/$(FAST_TOP).lef \
	    > build/checks/fast-supply-pins-bad.log 2>&1 || status=$$?; cat build/checks/fast-supply-pins-bad.log; \
	if [ $$status -eq 1 ] && grep -q '^supply pins: FAIL' build/checks/fast-supply-pins-bad.log; then \
	    echo "the check fails on the derivative's abstract, as it must"; \
	else echo "the check did not fail on the derivative's abstract"; exit 1; fi

# the bad input of the drop estimate: the grade placed on the block's grid, on which it must fail at 1.0 GHz
FAST_IR_BAD := build/checks/fast/ir_block_grid
FAST_IR_BAD_LAYOUT := FLOW_OUT=$(FAST_IR_BAD) FLOW_NETLIST=$(FAST_NETLIST) FLOW_BASE=$(BUILD) \
    FLOW_SETTINGS=tests/cases/ir/fast_block_grid.tcl

fast-ir-place-fails: $(FAST_NETLIST) $(BUILD)/floorplan.odb
	@rm -rf $(FAST_IR_BAD) && mkdir -p $(FAST_IR_BAD)
	$(call run,floorplan,$(FAST_IR_BAD_LAYOUT) $(LAYOUT) flow/floorplan_from_base.tcl,$(FAST_IR_BAD))
	$(call run,scan,$(FAST_IR_BAD_LAYOUT) $(LAYOUT) flow/scan_swap.tcl,$(FAST_IR_BAD))
	$(call run,global,$(FAST_IR_BAD_LAYOUT) $(LAYOUT) flow/global_place.tcl,$(FAST_IR_BAD))
	$(call run,stitch,$(FAST_IR_BAD_LAYOUT) $(LAYOUT) flow/scan_stitch.tcl,$(FAST_IR_BAD))
	$(call run,spares,$(FAST_IR_BAD_LAYOUT) $(LAYOUT) flow/spares.tcl,$(FAST_IR_BAD))
	$(call run,place,$(FAST_IR_BAD_LAYOUT) $(LAYOUT) flow/detail_place.tcl,$(FAST_IR_BAD))
	$(call run,ir-power,$(FAST_IR_BAD_LAYOUT) $(TIMER) -threads 4 flow/ir_power.tcl,$(FAST_IR_BAD))
	@status=0; $(FAST_IR_BAD_LAYOUT) $(GRID_ANALYSIS) flow/ir_place.tcl > $(FAST_IR_BAD)/logs/ir-place.log 2>&1 \
	    || status=$$?; grep -h '^macro supply\|^worst\|^PASS\|^FAIL\|^Error' $(FAST_IR_BAD)/logs/ir-place.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL static drop' $(FAST_IR_BAD)/logs/ir-place.log; then \
	    echo "the estimate fails on the block's grid at 1.0 GHz, as it must"; \
	else echo "the estimate did not fail on the block's grid"; exit 1; fi

# the bench with coverage and mutants at 1.0 ns, the early check of the placed grade, and the proofs
fast-bench: $(VIEWS)/fakeregfile_128x64.lef $(FAST_SRC)/rtl/files.f
	signoff run $(FAST_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench-fast $(BENCH_CORES)

fast-early: $(FAST_BUILD)/place.odb
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/place.def $(EARLY_CORES)

fast-equiv: $(FAST_BUILD)/place.odb
	$(call run,equiv-place,$(EQUIVALENCE) $(FAST_BUILD)/equiv/place $(FAST_BUILD)/place.v $(FAST_BUILD)/synth/stages \
	    $(FAST_SRC)/rtl/files.f,$(FAST_BUILD))

fast-equiv-final: $(FAST_BUILD)/final.odb
	$(call run,equiv-final,$(EQUIVALENCE) $(FAST_BUILD)/equiv/final $(FAST_BUILD)/final.v $(FAST_BUILD)/synth/stages \
	    $(FAST_SRC)/rtl/files.f,$(FAST_BUILD))

# the bench against mutations of the lines that the grade's RTL patch changed, on 4 cores
fast-mutate-changes: $(FAST_SRC)/rtl/files.f
	python3 scripts/mutate_changes.py --source $(FAST_SRC) --design designs/$(FAST_TOP).json \
	    --mutations tests/cases/mutations/final_1ghz.txt --out build/checks/fast/mutations --parallel 4 --jobs 1

# the grade's sorter beside a renamed copy of the ECO revision's, every output compared in every cycle, and the same
# bench against each mutation of the grade's sorter in the list, on 4 cores
FAST_SORTER := $(FAST_BUILD)/sorter
SORTER_SEED ?= 1
.PHONY: fast-sorter-test fast-sorter-test-mutants fast-sorter-test-draw

$(FAST_SORTER)/pdec_sorter_eco1.v: $(ECO1_SRC)/rtl/files.f
	@mkdir -p $(@D)
	@sed 's/^module pdec_sorter\b/module pdec_sorter_eco1/' $(ECO1_SRC)/rtl/pdec_sorter.v > $@.new
	@grep -q '^module pdec_sorter_eco1\b' $@.new || { rm -f $@.new; echo "no module pdec_sorter to rename"; exit 1; }
	@mv $@.new $@

fast-sorter-test: $(FAST_SRC)/rtl/files.f $(FAST_SORTER)/pdec_sorter_eco1.v
	python3 scripts/sorter_bench.py --grade $(FAST_SRC) --released $(FAST_SORTER)/pdec_sorter_eco1.v \
	    --out $(FAST_SORTER)/run --seed $(SORTER_SEED)

fast-sorter-test-mutants: $(FAST_SRC)/rtl/files.f $(FAST_SORTER)/pdec_sorter_eco1.v
	python3 scripts/sorter_bench.py --grade $(FAST_SRC) --released $(FAST_SORTER)/pdec_sorter_eco1.v \
	    --out build/checks/fast/sorter_mutations --seed $(SORTER_SEED) \
	    --mutations tests/cases/mutations/final_1ghz.txt --parallel 4

# the same bench against the sorter's survivors of the grade's sign-off draw
fast-sorter-test-draw: $(FAST_SRC)/rtl/files.f $(FAST_SORTER)/pdec_sorter_eco1.v
	python3 scripts/sorter_bench.py --grade $(FAST_SRC) --released $(FAST_SORTER)/pdec_sorter_eco1.v \
	    --out build/checks/fast/sorter_draw --seed $(SORTER_SEED) \
	    --mutations tests/cases/mutations/final_1ghz_draw.txt --parallel 4

# the sign-off command on the grade, then the block's own checks on its routed layout
FAST_CHECKS = $(SIGNOFF_CHECKS) check-utilization check-macro-straps check-handoff check-supply-pins \
    check-supply-pins-fails ir-place-fails equiv-final

fast-signoff: $(FAST_BUILD)/final.odb fast-views $(FAST_NETLIST) $(BUILD)/final.odb
	@status=0; $(MAKE) --no-print-directory fast-signoff-run || status=1; \
	$(MAKE) -k --no-print-directory CHECKED=final $(addprefix fast-,$(FAST_CHECKS)) || status=1; \
	exit $$status

fast-signoff-run:
	$(call l8_run,$(SIGNOFF_FLAGS),signoff,$(FAST_CONFIG),$(FAST_TOP))

fast-release: $(FAST_BUILD)/final.odb $(BUILD)/final.odb
	$(call l8_run,--release $(RELEASE_FLAGS) --out build/release/$(FAST_TOP),release,$(FAST_CONFIG),$(FAST_TOP))

# the placed grade's worst setup paths at SS, the worst of each class in full with its cells by threshold voltage
.PHONY: fast-place-report

fast-place-report: $(FAST_BUILD)/place.odb
	$(call run,place-report,REPORT_STAGE=place REPORT_CORNER=slow REPORT_CLASSES=all $(FAST_LAYOUT) flow/report.tcl,\
	    $(FAST_BUILD))
	@sed -n '/^Worst path of each class/,/^$$/p' $(FAST_BUILD)/reports/place.setup_paths.rpt
	@grep 'by threshold voltage' $(FAST_BUILD)/reports/place.setup_paths.rpt

# reports of a routed level for its run records, one corner a session; REPORT_LEVEL=midge_pdec_final for the final revision
REPORT_LEVEL ?= $(TOP)
REPORT_RUN := FLOW_OUT=build/$(REPORT_LEVEL) FLOW_SETTINGS=$(firstword $(SETTINGS.$(REPORT_LEVEL)))
reports: build/$(REPORT_LEVEL)/final.odb
	$(call run,$(REPORT_LEVEL)-setup,$(REPORT_RUN) REPORT_CORNER=slow $(LAYOUT) flow/report.tcl,build/$(REPORT_LEVEL))
	$(call run,$(REPORT_LEVEL)-hold,$(REPORT_RUN) REPORT_CORNER=fast $(LAYOUT) flow/report.tcl,build/$(REPORT_LEVEL))
	$(call run,$(REPORT_LEVEL)-buffers,$(REPORT_RUN) REPORT_CORNER=typical $(LAYOUT) flow/report.tcl,build/$(REPORT_LEVEL))
	$(call run,$(REPORT_LEVEL)-congestion,$(REPORT_RUN) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/congestion.tcl,build/$(REPORT_LEVEL))

PICTURE_STAGE ?= place

# the README's picture of the routed block, at 0.4 um a pixel
doc/layout.png: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/logs/layout-picture.log 2>&1

# the implementation note's pictures: the routed final revision, and the congestion map of each level that make
# reports draws
doc/layout_final.png: $(FINAL_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/picture.tcl > $(FINAL_BUILD)/logs/layout-picture.log 2>&1

doc/congestion_base.png: $(BUILD)/final.odb
	$(MAKE) --no-print-directory reports REPORT_LEVEL=$(TOP)
	cp $(BUILD)/reports/final.congestion.png $@

doc/congestion_final.png: $(FINAL_BUILD)/final.odb
	$(MAKE) --no-print-directory reports REPORT_LEVEL=$(FINAL_TOP)
	cp $(FINAL_BUILD)/reports/final.congestion.png $@

# the routed derivative, at the same scale as the block's pictures
doc/layout_l8.png: $(L8_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L8_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/picture.tcl > $(L8_BUILD)/logs/layout-picture.log 2>&1

# the routed faster grade, at the same scale
doc/layout_final_1ghz.png: $(FAST_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/picture.tcl > $(FAST_BUILD)/logs/layout-picture.log 2>&1

# the derivative's congestion at its first global route, which starts from the clock tree's database
doc/congestion_l8.png: $(L8_BUILD)/cts.odb
	FLOW_OUT=$(L8_BUILD) FLOW_SETTINGS=flow/setup_l8.tcl REPORT_STAGE=cts QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/congestion.tcl > $(L8_BUILD)/logs/congestion-cts.log 2>&1
	cp $(L8_BUILD)/reports/cts.congestion.png $@

picture: $(BUILD)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(abspath $(BUILD))/$(PICTURE_STAGE).png \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# the routed final revision, beside the base's picture for comparison
final-picture: $(FINAL_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_BUILD)/final.def PICTURE_PNG=$(abspath $(FINAL_BUILD))/final.png \
	    PICTURE_RESOLUTION=0.4 openroad -exit -no_init flow/picture.tcl > $(FINAL_BUILD)/logs/picture.log 2>&1

model-check:
	python3 model/pdec_model.py check
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --check --list-size 8 --out tests/cases/l8
	python3 model/gen_cases.py --check --eco1

# what every landing runs, side by side: the two benches and the layouts of both levels start at once, and the checks
# follow their layouts. Each layout takes its own 8 threads, a bench 4 cores and an early run 6, one for each of its
# timing sessions, so that they run in one round. A target that passes leaves a mark in build/ci, so the count at the
# end needs no second run. check-scripts covers the case files of check-cases, and the placed netlist's proof covers
# the synthesized one's. The derivative's bench runs here, and its layout does not: with its placement, proof, early
# run and placed checks added, make ci took 24 minutes from a clean clone, against 15 without them. The bench of the
# derivative's functional ECO level runs here too, and its layout, a change of the derivative's routed one, does not.
# The faster grade runs like the final revision: its bench, its placement with the proof and the early run, and the
# placed checks. Its bench starts first, since it is the longest.
CI_TARGETS := fast-bench bench final-bench model-check place final-place equiv final-equiv early final-early \
    check-floorplan final-check-floorplan check-floorplan-fails check-scripts check-known-rtl final-check-known-rtl \
    check-scan final-check-scan check-slvt final-check-slvt check-passthru final-check-passthru \
    check-pins final-check-pins check-spares final-check-spares eco1-bench eco1-check-known-rtl \
    l8-bench l8-check-known-rtl l8-eco1-bench l8-eco1-check-known-rtl fast-place fast-equiv fast-early fast-sorter-test \
    fast-sorter-test-draw fast-check-floorplan fast-check-known-rtl fast-check-scan fast-check-slvt fast-check-passthru \
    fast-check-pins fast-check-spares
CI_JOBS ?= 6
CI_MARKS := build/ci

$(CI_MARKS)/%.passed: %
	@mkdir -p $(@D) && touch $@

ci:
	@rm -rf $(CI_MARKS)
	@start=$$(date +%s); \
	$(MAKE) -k -j $(CI_JOBS) --no-print-directory --output-sync=target BENCH_CORES="-j 4" EARLY_CORES="-j 6" \
	    $(foreach target,$(CI_TARGETS),$(CI_MARKS)/$(target).passed) || true; \
	failed=0; \
	for target in $(CI_TARGETS); do \
	    test -f $(CI_MARKS)/$$target.passed || { failed=$$((failed + 1)); echo "== $$target: FAIL"; }; \
	done; \
	echo "$$(( $(words $(CI_TARGETS)) - failed )) passed, $$failed failed, in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0

# every level from the sources to GDS, the base first, then the final revision with its ECO round and the metal-only
# ECO revision made from it, then the sign-off command on each and the block's own checks on the routed designs. Two
# sign-off runs go side by side on 6 cores each, and the third starts when one of them ends: three side by side on 5
# cores each took more than the machine's 47 GB, and the kernel stopped one of them, while two on 5 cores each took
# 35 GB at most. The derivative, its functional ECO and the faster grade follow, each alone with its own checks
# (make l8-signoff, l8-eco1-signoff and fast-signoff). SIGNOFF_FLAGS passes --record.
SIGNOFF_CHECKS := check-scan check-known-netlist check-slvt check-passthru check-pins check-spares check-clock \
    check-views check-models check-models-fails
SIGNOFF_FLAGS ?=
RELEASE_FLAGS ?=
SIGNOFF_CORES ?= 6
SIGNOFF_PARALLEL ?= 2
LEVELS ?= $(TOP) $(FINAL_TOP) $(ECO1_TOP)

# $(call each_level,OPTIONS,LOG PREFIX): the sign-off command on the three levels, SIGNOFF_PARALLEL at a time, in the
# order of LEVELS. OPTIONS may name the level as $$level. xargs exits non-zero when any run does.
define each_level
	@status=0; printf '%s\n' $(LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I{} sh -c \
	    'level=$$1; signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(1) > build/$(2)-$$level.log 2>&1' sh {} \
	    || status=1; \
	tail -n 1 $(foreach level,$(LEVELS),build/$(2)-$(level).log); \
	exit $$status
endef

signoff: $(BUILD)/final.odb views $(FINAL_BUILD)/final.odb final-views $(ECO1_BUILD)/final.odb eco1-views $(ECO1_NETLIST)
	@status=0; $(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) -k --no-print-directory CHECKED=final $(SIGNOFF_CHECKS) $(addprefix final-,$(SIGNOFF_CHECKS)) \
	    $(addprefix eco1-,$(SIGNOFF_CHECKS)) eco1-match eco1-masks eco1-mutate-changes eco1-mutate-changes-fails \
	    || status=1; \
	$(MAKE) --no-print-directory l8-signoff || status=1; \
	$(MAKE) --no-print-directory l8-eco1-signoff || status=1; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	exit $$status

signoff-runs:
	$(call each_level,$(SIGNOFF_FLAGS),signoff)

# the release bars on the three levels, once make signoff has built them. RELEASE_FLAGS passes --record, which lets
# one run both apply the bars and renew the level's rows in runs/signoff.csv. LEVELS may add the faster grade, which
# then runs beside them on SIGNOFF_CORES.
release: $(BUILD)/final.odb $(FINAL_BUILD)/final.odb $(ECO1_BUILD)/final.odb
	$(call each_level,--release $(RELEASE_FLAGS) --out build/release/$$level,release)

# The derivative's sign-off run goes alone, on at most 8 cores: its size leaves no room for another level's run on the
# machine's 47 GB. The memory in use is read every 30 s into build/LOG-memory.txt, and its peak printed at the end.
# $(call l8_run,OPTIONS,LOG,CONFIGURATION,LEVEL)
L8_SIGNOFF_CORES ?= 8

define l8_run
	@rm -f build/$(2)-memory.txt; \
	( while true; do echo "$$(date +%T) $$(free -m | awk '/^Mem:/ { print $$3 }')" >> build/$(2)-memory.txt; sleep 30; done ) & \
	sampler=$$!; status=0; \
	signoff run $(3) -j $(L8_SIGNOFF_CORES) $(1) > build/$(2)-$(4).log 2>&1 || status=1; \
	kill $$sampler; tail -n 1 build/$(2)-$(4).log; \
	echo "memory in use at most $$(sort -n -k 2 build/$(2)-memory.txt | tail -n 1 | cut -d ' ' -f 2) MB"; \
	exit $$status
endef

# the derivative from its sources to GDS, its sign-off run and the block's own checks on its routed layout. The
# frozen check compares its ports and pin order with the base revision's routed layout.
# The derivative's own checks add the placed drop estimate with its bad input, the hand-off read back with its bad
# input, and the mutations of what it adds at list size 8.
L8_CHECKS := $(SIGNOFF_CHECKS) check-macro-straps ir-place ir-place-fails check-handoff check-handoff-fails mutate-changes

l8-signoff: $(L8_BUILD)/final.odb l8-views $(L8_NETLIST) $(BUILD)/final.odb
	@status=0; $(MAKE) --no-print-directory l8-signoff-run || status=1; \
	$(MAKE) -k --no-print-directory CHECKED=final $(addprefix l8-,$(L8_CHECKS)) || status=1; \
	exit $$status

l8-signoff-run:
	$(call l8_run,$(SIGNOFF_FLAGS),signoff,$(L8_CONFIG),$(L8_TOP))

l8-release: $(L8_BUILD)/final.odb $(BUILD)/final.odb
	$(call l8_run,--release $(RELEASE_FLAGS) --out build/release/$(L8_TOP),release,$(L8_CONFIG),$(L8_TOP))

clean:
	rm -rf $(BUILD) $(FINAL_BUILD) $(ECO1_BUILD) $(L8_BUILD) $(L8ECO_BUILD) $(FAST_BUILD) build/signoff-bench \
	    build/signoff-bench-final build/signoff-bench-eco1 build/signoff-bench-l8 build/signoff-bench-l8-eco1 \
	    build/signoff-bench-fast $(CI_MARKS)

FORCE:
