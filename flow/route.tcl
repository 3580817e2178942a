source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::load_corners cts
set_wire_rc -clock -layer M5

# layers
# M1 carries only the cells' own pins and rails. The trunk of the tree keeps to M5 to M7.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-M7
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -verbose -congestion_iterations 100 -congestion_report_file $flow::out/reports/congestion.rpt
estimate_parasitics -global_routing
flow::report global_route_before

# repair on global routes
global_route -start_incremental
# Case analysis holds scan_en and test_mode in both modes, so the timer computes no slew on their trees, which
# sign-off judges all the same. Design rules are repaired with both released.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
flow::check_constraints
flow::report global_route
flow::save_stage global_route

# antennas
# The kit's technology LEF states no antenna rules and it has no diode cell, so a violation here cannot be repaired.
set antennas [check_antennas -report_file $flow::out/reports/antenna_global.rpt]
if {$antennas > 0} {
    error "route.tcl: $antennas antenna violations on the global routes"
}

# detailed route
detailed_route -output_drc $flow::out/reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set channel [open $flow::out/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $flow::out/reports/antenna.rpt]
puts "route: $markers router violations, $antennas antenna violations"

flow::save_stage route

# timing on extracted wires
# The database is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow::out/route.spef
read_spef $flow::out/route.spef
flow::report route
