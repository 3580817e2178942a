source flow/setup.tcl
source flow/lib.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# the routed block, or with REPORT_STAGE the database of another stage, such as the first global route
set stage final
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
read_def $flow::out/$stage.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $flow::out/reports

# global route of the routed netlist
# The wires are taken off in this session alone, so that every net is planned afresh with the route stage's layers
# and adjustments.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-M7
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set layers {}
for {set level [[$tech findLayer $min_signal_layer] getRoutingLevel]} \
        {$level <= [[$tech findLayer $max_signal_layer] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

# The gcell usage that the router leaves counts the tracks that straps and macros block as used. A first pass that
# routes no net gives those alone, and the second routes every net.
proc gcell_usage {layers} {
    set grid [[ord::get_db_block] getGCellGrid]
    set usage {}
    foreach layer $layers {
        set values {}
        for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
            for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
                lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
            }
        }
        lappend usage $values
    }
    return $usage
}
global_route -skip_large_fanout_nets 0
set blocked [gcell_usage $layers]
global_route -skip_large_fanout_nets 1000000 -verbose
set routed [gcell_usage $layers]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# usage per layer and per tile of about 10 um
set tile_size 10.0
set tiles [dict create]
set channel [open $flow::out/reports/$stage.congestion.rpt w]
puts $channel "Global route of $flow::out/$stage.def on $min_signal_layer to $max_signal_layer, in gcells of\
    [format %.2f [flow::um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]] um; capacity is the tracks left\
    after adjustments, straps and macros"
puts $channel ""
puts $channel [format "%-6s %10s %10s %8s %9s" layer capacity usage "usage %" overflow]
set total_capacity 0
set total_usage 0
set total_overflow 0
foreach layer $layers blocked_values $blocked routed_values $routed {
    set capacity 0
    set usage 0
    set overflow 0
    set index 0
    foreach {full block_use} $blocked_values {capacity_again route_use} $routed_values {
        set x [expr {$index / [llength $grid_y]}]
        set y [expr {$index % [llength $grid_y]}]
        incr index
        set free [expr {$capacity_again - $block_use}]
        set used [expr {$route_use - $block_use}]
        set capacity [expr {$capacity + $free}]
        set usage [expr {$usage + $used}]
        set overflow [expr {$overflow + max(0, $used - $free)}]
        set tile [list [expr {int([flow::um [lindex $grid_x $x]] / $tile_size)}] \
            [expr {int([flow::um [lindex $grid_y $y]] / $tile_size)}]]
        dict set tiles $tile [lmap sum [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : {0 0}}] \
            add [list $free $used] { expr {$sum + $add} }]
    }
    puts $channel [format "%-6s %10.0f %10.0f %7.2f%% %9.0f" [$layer getName] $capacity $usage \
        [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] $overflow]
    set total_capacity [expr {$total_capacity + $capacity}]
    set total_usage [expr {$total_usage + $usage}]
    set total_overflow [expr {$total_overflow + $overflow}]
}
if {$total_usage <= 0} {
    error "congestion.tcl: the global route left no usage"
}
puts $channel [format "%-6s %10.0f %10.0f %7.2f%% %9.0f" total $total_capacity $total_usage \
    [expr {100.0 * $total_usage / $total_capacity}] $total_overflow]

# worst tiles, with the band and the unit whose registers or macro lie there
# The north band is taken as tall as the south one.
set core [$block getCoreArea]
set core_bottom [flow::um [$core yMin]]
set core_top [flow::um [$core yMax]]
set ranked [lsort -real -decreasing -index 1 [lmap {tile sums} $tiles {
    lassign $sums free used
    if {$free <= 0} continue
    list $tile [expr {100.0 * $used / $free}]
}]]

set holders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        set box [$inst getBBox]
        lappend holders [list [join [lrange [split [$inst getName] .] 0 1] .] [flow::um [$box xMin]] \
            [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]]
    }
}

puts $channel ""
puts $channel "Most used tiles of ${tile_size} um, by their south-west corner"
puts $channel [format "%-15s %8s  %-7s %s" "corner (um)" "usage %" band "units there"]
foreach item [lrange $ranked 0 9] {
    lassign $item tile percent
    lassign $tile column row
    set x0 [expr {$column * $tile_size}]
    set y0 [expr {$row * $tile_size}]
    set centre_y [expr {$y0 + $tile_size / 2}]
    if {$centre_y < $core_bottom + $south_band} {
        set band south
    } elseif {$centre_y > $core_top - $south_band} {
        set band north
    } else {
        set band middle
    }
    set x1 [expr {$x0 + $tile_size}]
    set y1 [expr {$y0 + $tile_size}]
    set counts [dict create]
    foreach holder $holders {
        lassign $holder unit left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
            dict incr counts $unit
        }
    }
    set units [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 5]
    set names [lmap {unit count} $units { format "%s %d" $unit $count }]
    puts $channel [format "%-15s %7.1f%%  %-7s %s" [format "%.1f, %.1f" $x0 $y0] $percent $band \
        [expr {[llength $names] ? [join $names {, }] : "no registers"}]]
}
close $channel
puts "congestion: $flow::out/reports/$stage.congestion.rpt"

# tiles of a functional ECO: those that hold its added cells (ECO_CHANGES, its changes report), or the tiles that an
# earlier run listed (ECO_TILES), so that the layout before the change is read in the same places
set eco_tiles {}
if {[info exists ::env(ECO_CHANGES)]} {
    set source [open $::env(ECO_CHANGES)]
    foreach {line name} [regexp -all -inline -line {^cell (\S+) \S+ added$} [read $source]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "congestion.tcl: no added cell $name in $flow::out/$stage.def"
        }
        lassign [$inst getLocation] x y
        dict incr eco_tiles [list [expr {int([flow::um $x] / $tile_size)}] [expr {int([flow::um $y] / $tile_size)}]]
    }
    close $source
} elseif {[info exists ::env(ECO_TILES)]} {
    set source [open $::env(ECO_TILES)]
    foreach line [split [string trim [read $source]] "\n"] {
        lassign $line column row count
        dict set eco_tiles [list $column $row] $count
    }
    close $source
}
if {[dict size $eco_tiles]} {
    set channel [open $flow::out/reports/$stage.eco_tiles.rpt w]
    puts $channel [format "%-15s %9s %8s" "corner (um)" "new cells" "usage %"]
    set region_free 0
    set region_used 0
    foreach tile [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $eco_tiles]]] {
        lassign $tile column row
        lassign [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : {0 0}}] free used
        set region_free [expr {$region_free + $free}]
        set region_used [expr {$region_used + $used}]
        puts $channel [format "%-15s %9d %7.1f%%" [format "%.1f, %.1f" [expr {$column * $tile_size}] \
            [expr {$row * $tile_size}]] [dict get $eco_tiles $tile] [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
    }
    puts $channel [format "%-15s %9s %7.1f%%" "all these tiles" "" [expr {$region_free > 0 ? 100.0 * $region_used / $region_free : 0}]]
    close $channel
    set channel [open $flow::out/reports/$stage.eco_tiles.txt w]
    dict for {tile count} $eco_tiles {
        puts $channel "$tile $count"
    }
    close $channel
    puts "congestion: $flow::out/reports/$stage.eco_tiles.rpt"
}

# map
# The router's own heat map, which counts blocked tracks as used, over the cells and macros alone.
set options [list -display_option [list "Heat Maps/Routing Congestion" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options [file normalize $flow::out/reports/$stage.congestion.png]
puts "congestion: $flow::out/reports/$stage.congestion.png"
