# faster grade of the ECO revision at 1.0 GHz
# The block's outline, pins, macros and taps come from the base's floorplan, as for the final revision.
set CORE_PERIOD 1000

# static drop estimate at placement
# The macros' power is the specification's, scaled with the clock from 0.8 GHz. The logic's is the workload's at
# 1.0 ns on the first placed and routed run of the ECO revision's RTL, 72.85 mW, less the macros' 62.19 mW.
set ir_logic_power_mw 10.66
set macro_power_w [dict create fakeregfile_64x64 0.0025 fakeregfile_128x64 0.00375 fakeram7_256x32 0.001875]

# power grid
set grid_script flow/grid_1ghz.tcl
