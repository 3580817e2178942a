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

# spare flops
# They stay free while the tree is built, and repair may not touch them from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# macro clock branch
# The macros hang on a branch of their own from the output of the clock root, three buffers deep: a branch buffer
# beside the root, a buffer for each column of abutting macros, and a buffer beside each macro clock pin. The column
# buffers stand at one distance from the branch buffer, so the macros' arrivals follow the floorplan and not the
# placement of the registers. Buffers fed from the nearest leaf of the tree spread by 50 ps, since the leaves lie at
# different depths and distances. The branch is one stage shorter than the paths to most registers, which eases the
# 50 ps hold at the macro inputs at the cost of write-side setup.
set root_inst [$block findInst [get_name $root]]
set root_net [output_net $root_inst]

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_pins [$iterm getName]]
        }
    }
    error "clock.tcl: [$inst getName] has no input"
}

# macro buffers
# Every clock pin gets a buffer of its own, so that each last stage drives one 25 fF pin. A buffer shared by the two
# pins of a register file was 17 ps slower than the one on the traceback memory's single pin.
set macro_buffers {}
foreach {iterm net} $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    $iterm connect $root_net
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set buffer_x [expr {[flow::um [$box xMax]] + $macro_pin_halo + 1.0}]
    } else {
        set buffer_x [expr {[flow::um [$box xMin]] - $macro_pin_halo - 1.0}]
    }
    set buffer_y [flow::um $y]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$iterm getName]] \
        -location [list $buffer_x $buffer_y] -buffer_name clock_macro -net_name clock_macro]
    lappend macro_buffers [list [$block findInst [get_name $buffer]] $buffer_x $buffer_y \
        [flow::um [$box yMin]] [flow::um [$box yMax]]]
}

# columns
# Macros whose buffers share an x and whose outlines abut within a halo form one column.
set columns {}
set column {}
foreach item [lsort -real -index 1 [lsort -real -index 2 $macro_buffers]] {
    lassign $item inst x y bottom top
    lassign [lindex $column end] last_inst last_x last_y last_bottom last_top
    if {[llength $column] && (abs($x - $last_x) > 0.01 || $bottom - $last_top > 2 * $macro_halo)} {
        lappend columns $column
        set column {}
    }
    lappend column $item
}
lappend columns $column

# column buffers
# Each stands on the way from the root towards the middle of its column, at the distance of the nearest column.
set anchors {}
foreach column $columns {
    set x [tcl::mathop::+ {*}[lmap item $column { lindex $item 1 }]]
    set y [tcl::mathop::+ {*}[lmap item $column { lindex $item 2 }]]
    lappend anchors [list [expr {$x / [llength $column]}] [expr {$y / [llength $column]}]]
}
set reach [tcl::mathfunc::min {*}[lmap anchor $anchors {
    lassign $anchor x y
    expr {abs($x - $centre_x) + abs($y - $centre_y)}
}]]
set column_buffers {}
foreach column $columns anchor $anchors {
    lassign $anchor x y
    set across [expr {min(abs($x - $centre_x), $reach)}]
    set along [expr {min(abs($y - $centre_y), $reach - $across)}]
    set column_x [expr {$centre_x + ($x < $centre_x ? -$across : $across)}]
    set column_y [expr {$centre_y + ($y < $centre_y ? -$along : $along)}]
    set loads [lmap item $column { input_pin [lindex $item 0] }]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $column_x $column_y] \
        -buffer_name clock_macro_column -net_name clock_macro_column]
    lappend column_buffers [$block findInst [get_name $buffer]]
    puts [format "clock: macro column of %d pins at %.1f %.1f, buffer at %.1f %.1f" [llength $column] $x $y \
        $column_x $column_y]
}

# branch buffer
set branch [insert_buffer -buffer_cell $clock_buffer -load_pins [lmap inst $column_buffers { input_pin $inst }] \
    -location [list $centre_x $centre_y] -buffer_name clock_macro_branch -net_name clock_macro_branch]
lappend tree_cells [$block findInst [get_name $branch]] {*}$column_buffers {*}[lmap item $macro_buffers {
    lindex $item 0
}]
puts [format "clock: %d macro pin buffers in %d columns, %.1f um from the root" [llength $macro_buffers] \
    [llength $columns] $reach]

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
