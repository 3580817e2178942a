# derivative at list size 8
# The outline was sized at the derivative's RTL freeze from its own netlist with scan flops, plus the ten macros, at
# 44% (43.96%), and is fixed from then on. The die is 125.334 x 250.668 um.
set core_width 121.014
set core_height 246.510

# ten macros on a core about 20% wider and taller than the block's
set spare_plan flow/spare_plan_l8.tcl

# power grid
# The derivative's M7 and M9 straps are placed from its own core and macros (flow/grid_l8.tcl). The block's pitch and
# offsets were chosen for its narrower core, and left the east bank column without a VDD strap on M7 at first, and
# with the nearest VSS strap on M9 just west of it after that.
set grid_script flow/grid_l8.tcl
