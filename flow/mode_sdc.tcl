source flow/setup.tcl
source flow/lib.tcl

set mode $::env(SIGNOFF_MODE)
set views $flow::out/views
file mkdir $views

# constraints of one mode, as the views are timed: without set_driving_cell, since the integrating level brings its
# own drivers
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set sdc_file $views/constraints_$mode.sdc
set channel [open $sdc_file w]
# a level's period goes into its copy, which a parent reads without the level's settings
if {[info exists CORE_PERIOD]} {
    puts $channel "set ::CORE_PERIOD $CORE_PERIOD"
}
foreach line $lines {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $channel $line
}
close $channel

set ::clock_tree_built 1
flow::load_stage final
write_sdc $views/${top}_$mode.sdc
