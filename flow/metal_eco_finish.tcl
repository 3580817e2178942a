source flow/setup.tcl
source flow/lib.tcl

# The fill of the final revision stays as it is, so this stage only writes the level's files.
set ::clock_tree_built 1
flow::load_corners route
set block [ord::get_db_block]
check_placement

# database and netlist
flow::save_stage final
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $flow::out/final.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow::out/final.spef
read_spef $flow::out/final.spef
flow::report final

# paths through the used spares, worst setup at SS and worst hold at FF
set channel [open $::env(ECO_TABLE)]
set spares {}
foreach line [split [read $channel] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {[string match spare_* $name]} {
        lappend spares $name
    }
}
close $channel
set report $flow::out/reports/eco_paths.rpt
file delete $report
foreach name $spares {
    set output [flow::signal_output [$block findInst $name]]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set inputs [get_pins -quiet $name/D]
    foreach {corner kind} {slow max fast min} {
        report_checks -through $pin -path_delay $kind -corner $corner -fields {slew capacitance fanout} -digits 1 \
            >> $report
        if {[llength $inputs]} {
            report_checks -to $inputs -path_delay $kind -corner $corner -fields {slew capacitance fanout} -digits 1 \
                >> $report
        }
    }
}

# stream
set lefs [list $tech_lef {*}$cell_lefs]
exec $::env(PYTHON_EXE) flow/merge_gds.py --def $flow::out/final.def --tech $klayout_tech \
    {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $cell_gds {list --gds $gds}]] \
    {*}[concat {*}[lmap macro $macro_cells {list --empty $macro}]] --out $flow::out/final.gds >@ stdout 2>@ stderr
