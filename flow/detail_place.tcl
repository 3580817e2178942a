source flow/setup.tcl
source flow/lib.tcl

flow::load_stage spares

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
flow::check_constraints
flow::report place

flow::save_stage place
write_verilog -remove_cells [list $tap_cell] $flow::out/place.v
