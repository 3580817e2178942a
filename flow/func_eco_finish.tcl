source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::load_stage eco
set block [ord::get_db_block]

# fill
# The start layout's fillers go back where no cell now stands, under their own names, and new fillers close the gaps
# around the new and changed cells.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $rows {
    dict set rows $y [lsort -integer -index 0 $spans]
}

proc overlapped {x1 x2 y} {
    if {![dict exists $::rows $y]} {
        return 0
    }
    set spans [dict get $::rows $y]
    set index [lsearch -bisect -integer -index 0 $spans [expr {$x2 - 1}]]
    return [expr {$index >= 0 && [lindex $spans $index 1] > $x1}]
}

set channel [open $flow::out/reports/start_fillers.tsv]
set restored 0
set taken {}
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name master x y orient
    set cell [[ord::get_db] findMaster $master]
    if {[overlapped $x [expr {$x + [$cell getWidth]}] $y]} {
        lappend taken $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel

# start cells that the change removed: fillers under new cells and the swept gates
set channel [open $flow::out/reports/eco_changes.rpt]
set swept [regexp -all -inline -line {^cell (\S+) \S+ removed$} [read $channel]]
close $channel
set channel [open $flow::out/reports/frozen_except.txt w]
foreach name $taken {
    puts $channel "$name filler"
}
foreach {line name} $swept {
    puts $channel "$name swept"
}
close $channel
puts "eco: $restored fillers put back, [llength $taken] gave way to new or changed cells"

filler_placement -prefix ECO1_FILLER_ $filler_cells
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

# paths through the added cells, worst setup and worst hold
set channel [open $flow::out/reports/eco_changes.rpt]
set added [regexp -all -inline -line {^cell (\S+) \S+ added$} [read $channel]]
close $channel
set pins {}
foreach {line name} $added {
    set output [flow::signal_output [$block findInst $name]]
    if {$output ne "NULL"} {
        lappend pins [get_pins $name/[[$output getMTerm] getName]]
    }
}
set report $flow::out/reports/eco_paths.rpt
report_checks -through $pins -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -through $pins -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report

# stream
set lefs [list $tech_lef {*}$cell_lefs]
exec $::env(PYTHON_EXE) flow/merge_gds.py --def $flow::out/final.def --tech $klayout_tech \
    {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $cell_gds {list --gds $gds}]] \
    {*}[concat {*}[lmap macro $macro_cells {list --empty $macro}]] --out $flow::out/final.gds >@ stdout 2>@ stderr
