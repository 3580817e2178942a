# derivative at list size 8
# The outline follows from the derivative's own netlist at 44% until its RTL freeze, and is fixed from then on.
set core_width ""
set core_height ""

# ten macros on a core about 20% wider and taller than the block's
set spare_plan flow/spare_plan_l8.tcl
