source flow/setup.tcl
source flow/lib.tcl

set corner $::env(VIEW_CORNER)
# a model of each mode: func keeps the names of the first release, shift gets its own
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set views $flow::out/views
file mkdir $views

# constraints of the views
# The views are timed without set_driving_cell, since the model would count the clock port's driver into every arc.
# The integrating level brings its own drivers.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set sdc_file $views/constraints_${mode}_$corner.sdc
set channel [open $sdc_file w]
foreach line $lines {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $channel $line
}
close $channel

# one corner a session
# With both corners loaded, the fast model would take the slow clock-to-output.
set ::clock_tree_built 1
flow::load_corners final $corner
read_spef $flow::out/final.spef

write_timing_model -library_name $name -cell_name $top $views/$name.lib
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $views/$top.lef
    write_sdc $views/$top.sdc
}
