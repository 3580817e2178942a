source flow/setup.tcl
source flow/lib.tcl

flow::load_corners place
set block [ord::get_db_block]

# clock wires
# Trunk nets route on M5 to M7 and are priced on M5, not at the platform's 51 ohm/um.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

# macro clock pins
# The macros leave the clock net while the tree is built, so that the builder does not give them a tree of their own.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
            lappend macro_clock_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}
puts "clock: [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock.tcl: [$inst getName] drives nothing"
}

# cells before the tree
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# trunk
# One buffer under the clk pin drives the trunk straight down the middle band to the root of the tree at the core
# centre, from which the tree is balanced into the north and south bands alike.
set core [$block getCoreArea]
set centre_x [flow::um [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [flow::um [expr {([$core yMin] + [$core yMax]) / 2}]]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [flow::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set entry [insert_buffer -buffer_cell $clock_buffer -net clk -location [list $pin_x [expr {[flow::um [$core yMax]] - 2.0}]] \
    -buffer_name clock_entry -net_name clock_trunk]
set trunk_net [output_net [$block findInst [get_name $entry]]]
set root [insert_buffer -buffer_cell $clock_buffer -net [$trunk_net getName] -location [list $centre_x $centre_y] \
    -buffer_name clock_root -net_name clock_core]
set_dont_touch [list $entry $root]

# tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -apply_ndr none {*}$clock_tree_options
set tree_cells [lmap inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set inst
}]
puts "clock: [llength $tree_cells] tree cells"

# ungated leaves
# The tree cells reached from the clock port through buffers alone; the leaves among them drive register clock pins.
# Cells behind a clock gate never clock a macro. Each leaf is kept with the input net of its own driver, one stage up.
set clock_port_net [[$block findBTerm clk] getNet]
set tree [dict create]
foreach inst $tree_cells {
    dict set tree [$inst getName] 1
}
set ungated_leaves {}
set upstream [dict create [$clock_port_net getName] $clock_port_net]
set pending [list $clock_port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![dict exists $tree [$inst getName]]} continue
        set output [output_net $inst]
        lappend pending $output
        dict set upstream [$output getName] $net
        foreach sink [$output getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$sink isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend ungated_leaves [list $inst [dict get $upstream [$net getName]]]
                break
            }
        }
    }
}
puts "clock: [llength $ungated_leaves] ungated leaves"

# macro clock drivers
# Each macro gets a buffer of its own beside its clock pins, fed one stage ahead of the nearest ungated leaf. The
# macro is then clocked about one stage before its registers, which eases the 50 ps hold at its inputs at the cost of
# write-side setup, and its 25 fF pins load no register's leaf.
set macro_pins {}
foreach {iterm net} $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best {}
    foreach leaf $ungated_leaves {
        lassign $leaf inst parent_net
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $parent_net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock.tcl: no ungated leaf of the tree for $name"
    }
    set loads {}
    foreach iterm $iterms {
        $iterm connect $best
        lappend loads [get_pins [$iterm getName]]
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set buffer_x [expr {[flow::um [$box xMax]] + $macro_pin_halo + 1.0}]
    } else {
        set buffer_x [expr {[flow::um [$box xMin]] - $macro_pin_halo - 1.0}]
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $buffer_x [flow::um $y]] \
        -buffer_name clock_macro -net_name clock_macro
}

# wire rules
# Nets of the tree that reach no register are the trunk, and get double spacing against crosstalk. They keep the least
# width, since the kit's width tables hold no double width (M5 steps from 0.024 to 0.12 um) and the router drops a rule
# with a width that is not listed.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach inst $tree_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[$net getNonDefaultRule] ne "NULL"} continue
        set leaf 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                set leaf 1
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
    }
}
puts "clock: $trunk trunk nets at double spacing"

# timing after the tree
# The SDC is read again so that the port budgets count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
flow::read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::report cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
flow::check_constraints
flow::report cts
report_clock_latency
report_clock_skew

flow::save_stage cts
