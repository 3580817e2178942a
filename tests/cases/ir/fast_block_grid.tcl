# the faster grade on the block's own grid, which the floorplan takes from the base unchanged. At the macros' power
# scaled to 1.0 GHz the estimate read 2.01% of drop on VDD at bank 3 there.
source flow/setup_1ghz.tcl
set grid_script flow/grid.tcl
