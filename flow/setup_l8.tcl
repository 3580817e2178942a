# derivative at list size 8
# The outline was sized at the derivative's RTL freeze from its own netlist with scan flops, plus the ten macros, at
# 44% (43.96%), and is fixed from then on. The die is 125.334 x 250.668 um.
set core_width 121.014
set core_height 246.510

# ten macros on a core about 20% wider and taller than the block's
set spare_plan flow/spare_plan_l8.tcl

# At the block's 1.2 um the last VDD strap on M7 fell beyond the core's east edge, so no M7 VDD strap crossed the east
# bank column, and its banks dropped 3.0% on VDD at sign-off. At 5.7 um a VSS and a VDD strap cross each column.
set m7_strap_offset 5.7
