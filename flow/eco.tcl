source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::load_corners route
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-M7
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow::out/eco_before.spef
read_spef $flow::out/eco_before.spef
flow::report eco_before

# misses
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
# Design rules are judged with scan_en and test_mode released, as in the route stage.
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {![regexp {(-?[0-9.]+)\s*$} $setup -> setup] || ![regexp {(-?[0-9.]+)\s*$} $hold -> hold]} {
    error "eco.tcl: no worst slack in the report"
}
# Hold is held to the margin, since a session with both corners reads the fast corner's hold a few ps better than
# sign-off, which times one corner a session.
set setup_miss [expr {$setup < 0}]
set hold_miss [expr {$hold < $hold_margin}]
set limit_miss [regexp {VIOLATED} $limits]
puts "eco: setup [expr {$setup_miss ? "missed" : "met"}], hold [expr {$hold_miss ? "missed" : "met"}],\
    limits [expr {$limit_miss ? "broken" : "kept"}]"
if {!$setup_miss && !$hold_miss && !$limit_miss} {
    flow::save_stage eco
    return
}

# cells as they stand
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# repair
global_route -start_incremental
if {$limit_miss} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $design_margin -cap_margin $design_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$setup_miss} {
    repair_timing -setup -setup_margin 0
}
if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin
}

# placement of new and resized cells
# Every cell that the repair left alone is locked, so that legalizing moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# wires of changed nets
# A net whose pins changed, or one of whose cells was added, resized or moved, is routed again from scratch.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed] cells new or changed, $rerouted nets routed again"
global_route -end_incremental

detailed_route -output_drc $flow::out/reports/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set channel [open $flow::out/reports/eco_drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type:} [read $channel]] router violations"
close $channel

flow::save_stage eco

# timing after the round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow::out/eco.spef
read_spef $flow::out/eco.spef
flow::report eco
