include = "signoff/midge_pdec_l8_eco1.limits.toml"
design = "designs/midge_pdec_l8_eco1.json"

# The derivative after its functional ECO is the derivative's RTL and testbench with the ECO's own patches of eco/
# applied after the derivative's (make l8-eco1-src). Its layout is the derivative's routed layout with the changed
# logic added by the ECO stage (make l8-eco1), every other cell in its place.
[files]
synth = "build/midge_pdec_l8_eco1/synth/midge_pdec.v"
def = "build/midge_pdec_l8_eco1/final.def"
gds = "build/midge_pdec_l8_eco1/final.gds"

[frozen]
start = "build/midge_pdec_l8/final.def"
# The change removed 4388 start cells: 4348 fillers under new or changed cells and 40 gates of the old cones that
# drove nothing. The gates are listed, 40 in all, since the placement check compares no fill. The list is written by
# scripts/frozen_except.py from the ECO's finish stage (reports/frozen_except.txt).
except = [
    "_088807_", "_088859_", "_088824_", "_088756_",
    "_088757_", "_088758_", "_088759_", "_088779_",
    "_088780_", "_088781_", "_088855_", "_088410_",
    "_082904_", "_082903_", "_083469_", "_088648_",
    "_088808_", "_088649_", "_088754_", "rebuffer1372",
    "rebuffer1373", "rebuffer1374", "_088795_", "_088790_",
    "_088787_", "_088409_", "_073983_", "_088647_",
    "rebuffer1370", "_088777_", "_083755_", "_076139_",
    "_073540_", "_083754_", "_083475_", "_073980_",
    "_083923_", "_082759_", "_075681_", "_083474_",
]

# the kit's fakeregfile models have other ports, so the project's own models stand in for all three.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/midge_pdec_l8_eco1/src/rtl/macros/fakeregfile_64x64.v"]

# the layout reads a run-time copy of this macro's LEF, whose supply bars keep their spacing from the pins
# (flow/macro_views.tcl).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/midge_pdec/views/fakeregfile_128x64.lef"
model = ["build/midge_pdec_l8_eco1/src/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/midge_pdec_l8_eco1/src/rtl/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/midge_pdec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/midge_pdec.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CTRL has two bits and GAP_LIMIT ten; the other write data bits are defined as ignored
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1*]", "apb_pwdata[2*]", "apb_pwdata[3*]"]
reason = "the writable registers, CTRL and GAP_LIMIT, use bits 9:0 at most; the interface specification says the other bits of a write are ignored"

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
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
