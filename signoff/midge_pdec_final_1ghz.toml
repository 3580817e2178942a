include = "signoff/midge_pdec_final_1ghz.limits.toml"
design = "designs/midge_pdec_final_1ghz.json"

# The faster grade is the ECO revision's RTL and testbench with the grade's own patch applied after the ECO
# revision's (make fast-src), synthesized at 1.0 ns and placed and routed afresh in the base's floorplan.
[files]
synth = "build/midge_pdec_final_1ghz/synth/midge_pdec.v"
def = "build/midge_pdec_final_1ghz/final.def"
gds = "build/midge_pdec_final_1ghz/final.gds"

[frozen]
start = "build/midge_pdec/final.def"

# the kit's fakeregfile models have other ports, so the project's own models stand in for all three.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/midge_pdec_final_1ghz/src/rtl/macros/fakeregfile_64x64.v"]

# the layout reads a run-time copy of this macro's LEF, whose supply bars keep their spacing from the pins
# (flow/macro_views.tcl).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/midge_pdec/views/fakeregfile_128x64.lef"
model = ["build/midge_pdec_final_1ghz/src/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/midge_pdec_final_1ghz/src/rtl/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/midge_pdec.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/midge_pdec.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CTRL holds ENABLE and EARLY_STOP_EN alone; the other write data bits are defined as ignored
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[1*]", "apb_pwdata[2*]", "apb_pwdata[3*]"]
reason = "the only writable register, CTRL, has two bits; the interface specification says writes to the others are ignored"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request*", "u_apb.snapshot_request*", "u_apb.u_core_side.config_ack*", "u_apb.u_core_side.snapshot_ack*"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, each through a two-flop pdec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_value*", "u_apb.snapshot_select*", "u_apb.u_core_side.snapshot_value*"]
reason = "held stable while the request or acknowledge that qualifies them is up, and read only after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_buf.holding*"]
reason = "the level behind STATUS bit 2 (BUSY), through a two-flop pdec_sync (u_apb.u_busy_sync), which the APB side only reports; the interface specification gives its lag"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a pdec_reset_sync in every domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode hands both resets to their pins around the synchronizers, which only a test mode does"

# the specification gives the scan ports no budget in func, where scan_en holds them off the functional paths.
# They are timed at half their chain's clock period, as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
