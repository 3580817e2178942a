source flow/setup.tcl
source flow/lib.tcl

flow::read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
flow::read_constraints
flow::check_constraints

# netlist area, scan flops in
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_swap [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
    }
    set cell_area [expr {$cell_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
}

# outline
# the die is exactly twice as tall as wide. The core keeps core_margin at the sides and about that at top and
# bottom.
if {$core_width eq ""} {
    set needed [expr {($cell_area + $macro_area) / $netlist_utilization}]
    set width [expr {(sqrt(4 * $core_margin ** 2 + 8 * $needed) - 2 * $core_margin) / 4}]
    set core_width [expr {ceil($width / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set core_height [expr {ceil(($needed / $core_width) / $row_height) * $row_height}]
} else {
    set die_width [expr {$core_width + 2 * $core_margin}]
}
set die_height [expr {2 * $die_width}]
set bottom_margin [expr {floor(($die_height - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $bottom_margin [expr {$core_margin + $core_width}] [expr {$bottom_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set core_box [[ord::get_db_block] getCoreArea]
set core_area [expr {[flow::um [$core_box dx]] * [flow::um [$core_box dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
file mkdir $flow::out/reports
set channel [open $flow::out/reports/outline.rpt w]
puts $channel [format "die_width %.3f\ndie_height %.3f" $die_width $die_height]
puts $channel [format "core_width %.3f\ncore_height %.3f" [flow::um [$core_box dx]] [flow::um [$core_box dy]]]
puts $channel [format "cell_area %.3f\nmacro_area %.3f\nnetlist_utilization %.4f" $cell_area $macro_area $utilization]
close $channel
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, netlist utilization %.2f%%" \
    $die_width $die_height [flow::um [$core_box dx]] [flow::um [$core_box dy]] [expr {100 * $utilization}]]
if {$utilization > $netlist_utilization_max} {
    error [format "netlist utilization %.2f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $netlist_utilization_max}]]
}

source flow/pins.tcl
source flow/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

source $grid_script

flow::save_stage floorplan
