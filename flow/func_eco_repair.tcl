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

# misses, judged as in the block's own ECO round
proc misses {} {
    with_output_to_variable setup { report_worst_slack -max -digits 3 }
    with_output_to_variable hold { report_worst_slack -min -digits 3 }
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {![regexp {(-?[0-9.]+)\s*$} $setup -> setup] || ![regexp {(-?[0-9.]+)\s*$} $hold -> hold]} {
        error "func_eco_repair.tcl: no worst slack in the report"
    }
    return [list [expr {$setup < 0}] [expr {$hold < $::hold_margin}] [regexp {VIOLATED} $limits] [expr {$hold < 0}]]
}

proc repair {setup_miss hold_miss limit_miss} {
    if {$limit_miss} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_design -slew_margin $::design_margin -cap_margin $::design_margin
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_miss} {
        repair_timing -hold -hold_margin $::hold_margin
    }
}

lassign [misses] setup_miss hold_miss limit_miss
puts "eco: setup [expr {$setup_miss ? "missed" : "met"}], hold [expr {$hold_miss ? "missed" : "met"}],\
    limits [expr {$limit_miss ? "broken" : "kept"}]"

if {$setup_miss || $hold_miss || $limit_miss} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }

    # the ECO's own cells and nets first: every other one is held for the first round
    set channel [open $flow::out/reports/eco_changes.rpt]
    set changes [read $channel]
    close $channel
    set own {}
    foreach {line cell net} [regexp -all -inline -line {^(?:cell (\S+) \S+ added|rerouted (\S+))$} $changes] {
        dict set own [expr {$cell ne "" ? $cell : $net}] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $own [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    global_route -start_incremental
    repair $setup_miss $hold_miss $limit_miss
    foreach object $held {
        $object setDoNotTouch 0
    }
    # The rest of the block is repaired only where it misses. A hold slack under the margin alone is left, since
    # its repair reaches every endpoint under the margin across the block.
    lassign [misses] setup_miss hold_miss limit_miss hold_negative
    puts "eco: after the ECO's own nets, setup [expr {$setup_miss ? "missed" : "met"}],\
        hold [expr {$hold_negative ? "missed" : ($hold_miss ? "under the margin" : "met")}],\
        limits [expr {$limit_miss ? "broken" : "kept"}]"
    repair $setup_miss $hold_negative $limit_miss

    # placement of new and resized cells, with every other cell locked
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
    set changed {}
    set channel [open $flow::out/reports/eco_changes.rpt a]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            puts $channel "cell $name [[$inst getMaster] getName] added"
            dict set changed $name 1
        } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            puts $channel "cell $name [[$inst getMaster] getName] resized"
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
        if {$touched} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $channel "rerouted [$net getName]"
            incr rerouted
        }
    }
    close $channel
    puts "eco: [dict size $changed] cells new or changed, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $flow::out/reports/eco_repair_drc.rpt \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    set channel [open $flow::out/reports/eco_repair_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "eco: $markers router violations"
    for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
        detailed_route -output_drc $flow::out/reports/eco_repair_drc.rpt \
            -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
        set channel [open $flow::out/reports/eco_repair_drc.rpt]
        set left [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        puts "eco: $left router violations after round $round"
        if {$left >= $markers} {
            set markers $left
            break
        }
        set markers $left
    }
    if {$markers > 0} {
        flow::save_stage eco
        error "func_eco_repair.tcl: $markers router violations after the repair"
    }
}

flow::save_stage eco

# timing after the round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow::out/eco.spef
read_spef $flow::out/eco.spef
flow::report eco
