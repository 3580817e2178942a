source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::load_stage eco

# fill
filler_placement $filler_cells
global_connect
check_placement

# database and netlist
flow::save_stage final
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $flow::out/final.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow::out/final.spef
read_spef $flow::out/final.spef
flow::report final

# stream
# Macros without a layout of their own stay empty cells, as their views are black boxes.
set lefs [list $tech_lef {*}$cell_lefs]
exec $::env(PYTHON_EXE) flow/merge_gds.py --def $flow::out/final.def --tech $klayout_tech \
    {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $cell_gds {list --gds $gds}]] \
    {*}[concat {*}[lmap macro $macro_cells {list --empty $macro}]] --out $flow::out/final.gds >@ stdout 2>@ stderr
