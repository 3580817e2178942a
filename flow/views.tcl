source flow/setup.tcl
source flow/lib.tcl

set corner $::env(VIEW_CORNER)
set views $flow::out/views
file mkdir $views

# constraints of the views
# The views are timed without set_driving_cell, since the model would count the clock port's driver into every arc.
# The integrating level brings its own drivers.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set sdc_file $views/constraints.sdc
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

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/$top.lef
    write_sdc $views/$top.sdc
}
