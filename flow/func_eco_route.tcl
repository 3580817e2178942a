source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::load_stage connect
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-M7

# detailed route of the whole block, which keeps the wires that stand
# The router can stop with DRT-1231 on a pin without an access point, on nets that the change did not touch. Their
# wires are destroyed too and the route is run again.
set report $flow::out/reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    if {![catch {
        detailed_route -output_drc $report -bottom_routing_layer $min_signal_layer \
            -top_routing_layer $max_signal_layer -verbose 1
    } message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
        error "func_eco_route.tcl: $message"
    }
    set cleared 0
    foreach name [regexp -all -inline {[^ ]+/[^ ]+} $message] {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    if {!$cleared} {
        error "func_eco_route.tcl: DRT-1231 names no pin whose nets could be routed again: $message"
    }
    puts "eco: $cleared nets beside the pins of DRT-1231 routed again"
}
set channel [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $markers router violations"

# A route that stops with violations where the new cells crowd is called again, which goes on from its wires, while
# the count falls.
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
    detailed_route -output_drc $report -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -verbose 1
    set channel [open $report]
    set left [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "eco: $left router violations after round $round"
    if {$left >= $markers} {
        set markers $left
        break
    }
    set markers $left
}

flow::save_stage route
if {$markers > 0} {
    error "func_eco_route.tcl: $markers router violations, see $report"
}
