source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::read_libraries
read_db $::env(FLOW_BASE)/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-M7
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow::out/reports

# cells as they stand
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# patch
# Lines of scripts/eco_cones.py: new cells and registers, the connections of their pins, and the endpoints of the
# layout that take the new cones.
set patch $::env(ECO_PATCH)
set channel [open $patch]
set lines {}
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lappend lines [split $line "\t"]
}
close $channel

proc patch_error {text} {
    error "func_eco.tcl: $::patch: $text"
}

# A reference names a new net, the net on a pin of the layout, or the net of a port.
proc net_of {reference} {
    set block $::block
    if {[regexp {^new:(.+)$} $reference -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            dict set ::created $name 1
        }
        return $net
    }
    if {[regexp {^pin:(.+):([^:]+)$} $reference -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            patch_error "no instance $name in the layout"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            patch_error "no net on $name/$pin"
        }
        return [$iterm getNet]
    }
    if {[regexp {^port:(.+)$} $reference -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            patch_error "no port $name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }
    patch_error "reference $reference"
}

# clock leaves of the start layout
# The nets of a clock tree whose loads are registers alone, and the mean arrival of their clock pins at SS with the
# start layout's parasitics, read before any change.
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        set macros 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                incr macros
            } elseif {[flow::is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
                lappend queue [[flow::signal_output $inst] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr registers
            }
        }
        if {$registers && !$macros} {
            lappend leaves $net
        }
    }
    return $leaves
}

flow::read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BASE)/final.spef
set leaf_cache {}
set leaf_arrival {}
foreach fields $lines {
    if {[lindex $fields 0] ne "flop"} continue
    set root [lindex $fields 3]
    if {[dict exists $leaf_cache $root]} continue
    set leaves [clock_leaves [net_of $root]]
    dict set leaf_cache $root $leaves
    foreach leaf $leaves {
        set sum 0.0
        set count 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} continue
            set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "func_eco.tcl: no clock arrival at [[$iterm getInst] getName]"
            }
            set sum [expr {$sum + $arrival}]
            incr count
        }
        dict set leaf_arrival [$leaf getName] [list [expr {$sum / $count}] $count]
    }
}

# fill
# Every filler is taken out, and those that no cell overlaps are put back in the finish stage under their own names.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $filler_cells {
        if {[string match $pattern $master]} {
            lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set channel [open $flow::out/reports/start_fillers.tsv w]
foreach filler $fillers {
    puts $channel [join $filler "\t"]
}
close $channel
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

# new cells
# A new register is the scan twin of the flop that synthesis gave it.
set created {}
set new_cells {}
set new_flops {}
foreach fields $lines {
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name master
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            if {$inst eq "NULL"} {
                patch_error "cannot make $name of $master"
            }
            lappend new_cells $inst
        }
        flop {
            lassign $fields kind name master root source
            if {![dict exists $scan_swap $master]} {
                patch_error "new register $source is a $master, which has no scan twin"
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name]
            if {$inst eq "NULL"} {
                patch_error "cannot make $name"
            }
            lappend new_cells $inst
            lappend new_flops [list $inst $root]
        }
    }
}

# leaf buffers
# A new cone reads a register or macro output of the layout through a buffer of its own beside the driver, so that
# the driver's net, which may lie on the block's worst paths, gains one pin and no wire. It reads an input port after
# the port's buffer, or through a new buffer at the pin where the port had none, as every port is buffered.
set leaf_buffer BUFx2_ASAP7_75t_R
set leaf_nets {}
set anchored {}
proc leaf_net {reference} {
    global leaf_nets anchored new_cells created
    if {[dict exists $leaf_nets $reference]} {
        return [dict get $leaf_nets $reference]
    }
    set net [net_of $reference]
    if {[string match port:* $reference]} {
        # an input port's own buffer, where it has one
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [flow::is_buffer $load] && ![string match INV* [[$load getMaster] getName]]} {
                set buffered [[flow::signal_output $load] getNet]
                dict set leaf_nets $reference $buffered
                return $buffered
            }
        }
    } elseif {![string match pin:* $reference]} {
        return $net
    }
    set index [dict size $leaf_nets]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::leaf_buffer] eco1_leaf_$index]
    set output [odb::dbNet_create $::block eco1_leaf_net_$index]
    dict set created eco1_leaf_net_$index 1
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lassign [flow::driver_of $net] kind driver
    if {$kind eq "pin"} {
        dict set anchored [$inst getName] [centre [$driver getInst]]
    } elseif {$kind eq "port"} {
        set box [[lindex [[$::block findBTerm $driver] getBPins] 0] getBBox]
        dict set anchored [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    lappend new_cells $inst
    dict set leaf_nets $reference $output
    return $output
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# connections
set endpoints {}
set touched {}
foreach fields $lines {
    switch [lindex $fields 0] {
        connect {
            lassign $fields kind name pin reference
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                patch_error "$name has no pin $pin"
            }
            set net [leaf_net $reference]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        endpoint {
            lassign $fields kind name pin reference source
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                patch_error "no endpoint $name ($source) in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [net_of $reference]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            lappend endpoints $old
            dict set touched [$old getName] 1
            dict set touched [$net getName] 1
        }
    }
}

# dead gates
# The old cones of the endpoints lose what now drives nothing, back to the registers, ports and macros.
set removed {}
set queue [lmap net $endpoints { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend inputs $input
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    dict set touched [$net getName] 1
    foreach input $inputs {
        dict set touched [$input getName] 1
        lappend queue [$input getName]
    }
    if {![llength [$net getITerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead gates swept"

# placement
# Each new cell starts at the mean place of the cells that share its nets, the new ones taken where the last round
# put them, and a leaf buffer at its driver. The legalizer then moves only the new cells.
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set neighbours {}
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set other [$other getInst]
            if {$other ne $inst} {
                lappend list $other
            }
        }
    }
    dict set neighbours [$inst getName] $list
}
set core [$block getCoreArea]
set places {}
foreach inst $new_cells {
    dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
        [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
dict for {name place} $anchored {
    dict set places $name $place
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours [$inst getName]] {
            if {[dict exists $is_new [$other getName]]} {
                if {$round == 0} continue
                lassign [dict get $places [$other getName]] x y
            } else {
                lassign [centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A site of padding on each side spreads the new cells, which would otherwise pack where their nets meet.
set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]
            && [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: start cell $name moved"
    }
}
if {$moved} {
    error "func_eco.tcl: $moved start cells moved in legalizing"
}
global_connect

# clocks
# A new register takes the net that synthesis gave its clock pin, at the leaf of that net's tree with the pin nearest
# to it: the ungated tree of its port, or the tree behind its clock gate. Leaves that also clock macros are left out,
# since the macros' branches are balanced earlier than the registers', and each leaf takes at most leaf_share new
# registers, or an even share where a tree has too few leaves, so that no leaf buffer slows by more than a few loads.
# Only leaves whose registers are clocked within leaf_window of the tree's mean are taken, where four or more are.
set leaf_share 3
set leaf_window 8.0

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest {inst candidates} {
    set best NULL
    set best_distance inf
    foreach candidate $candidates {
        set far [distance $inst $candidate]
        if {$far < $best_distance} {
            set best $candidate
            set best_distance $far
        }
    }
    return $best
}

set leaf_loads {}
set root_count {}
foreach pair $new_flops {
    dict incr root_count [lindex $pair 1]
}
set root_share {}
set root_leaves {}
dict for {root count} $root_count {
    set leaves [dict get $leaf_cache $root]
    set sum 0.0
    set sinks 0
    foreach leaf $leaves {
        lassign [dict get $leaf_arrival [$leaf getName]] arrival number
        set sum [expr {$sum + $arrival * $number}]
        incr sinks $number
    }
    set mean [expr {$sum / $sinks}]
    set near {}
    foreach leaf $leaves {
        if {abs([lindex [dict get $leaf_arrival [$leaf getName]] 0] - $mean) <= $leaf_window} {
            lappend near $leaf
        }
    }
    if {[llength $near] < 4} {
        set near $leaves
    }
    dict set root_leaves $root $near
    dict set root_share $root [expr {max($leaf_share, ($count + [llength $near] - 1) / [llength $near])}]
    puts "eco: $root has [llength $leaves] register leaves, mean arrival [format %.1f $mean] ps,\
        [llength $near] of them within $leaf_window ps of it"
}
set channel [open $flow::out/reports/eco_clocks.rpt w]
foreach pair $new_flops {
    lassign $pair inst root
    set best NULL
    set best_distance inf
    foreach leaf [dict get $root_leaves $root] {
        if {[dict exists $leaf_loads [$leaf getName]] && [dict get $leaf_loads [$leaf getName]] >= [dict get $root_share $root]} continue
        foreach iterm [$leaf getITerms] {
            set far [distance $inst [$iterm getInst]]
            if {$far < $best_distance} {
                set best $leaf
                set best_distance $far
            }
        }
    }
    if {$best eq "NULL"} {
        error "func_eco.tcl: no clock leaf for [$inst getName] from $root"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_loads [$best getName]
    dict set touched [$best getName] 1
    puts $channel "[$inst getName] $root [$best getName] [format %.1f [flow::um [expr {round($best_distance)}]]]"
}
close $channel

# scan
# A new register joins the chain of the nearest scan register of its clock domain, after that register, and takes
# that register's scan enable net. Chain 0 holds the apb_pclk registers alone.
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [flow::driver_of $net]
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        if {$driver eq ""} {
            return {}
        }
        set gate [[lindex $driver 1] getInst]
        if {[$gate findITerm CLK] ne "NULL"} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[llength [flow::signal_inputs $gate]] == 1} {
            set net [[lindex [flow::signal_inputs $gate] 0] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# the scan input that a register's output feeds, directly or through buffers
proc next_in_chain {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
                return $iterm
            }
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [flow::is_buffer $load] && ![[$load getMaster] isSequential]} {
                lappend queue [[flow::signal_output $load] getNet]
            }
        }
    }
    return NULL
}

set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $domains $net]} {
            dict set domains $net [domain_of $inst]
        }
        lappend scan_flops [list $inst [dict get $domains $net]]
    }
}
set channel [open $flow::out/reports/eco_scan.rpt w]
foreach pair $new_flops {
    lassign $pair inst root
    set domain [domain_of $inst]
    set candidates {}
    foreach pair $scan_flops {
        lassign $pair flop flop_domain
        if {$flop_domain eq $domain} {
            lappend candidates [list [distance $inst $flop] $flop]
        }
    }
    set before NULL
    foreach candidate [lsort -real -index 0 $candidates] {
        if {[next_in_chain [lindex $candidate 1]] ne "NULL"} {
            set before [lindex $candidate 1]
            break
        }
    }
    if {$before eq "NULL"} {
        error "func_eco.tcl: no scan register of $domain for [$inst getName]"
    }
    set after [next_in_chain $before]
    set link [$after getNet]
    $after disconnect
    [$inst findITerm SI] connect $link
    $after connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    foreach net [list $link [[$inst findITerm QN] getNet] [[$before findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
    lappend scan_flops [list $inst $domain]
    puts $channel "[$inst getName] $domain after [$before getName] before [[$after getInst] getName]"
}
close $channel

# wires of changed nets
set rerouted 0
set channel [open $flow::out/reports/eco_changes.rpt w]
foreach name [lsort [dict keys $created]] {
    puts $channel "net $name created"
}
foreach inst $new_cells {
    puts $channel "cell [$inst getName] [[$inst getMaster] getName] added"
}
foreach entry $removed {
    puts $channel "cell [lindex $entry 0] [lindex $entry 1] removed"
}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $channel "rerouted $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
close $channel
puts "eco: [llength $new_cells] cells added ([llength $new_flops] registers), [llength $removed] removed,\
    $rerouted nets to route again"
global_route -end_incremental

check_placement
flow::save_stage connect

# chain lengths
set channel [open $::env(FLOW_BASE)/reports/scan_chains.rpt]
set chains {}
foreach line [split [string trim [read $channel]] "\n"] {
    set words [split $line " "]
    dict set chains [lindex $words 1] $words
}
close $channel
proc chain_of {inst} {
    for {set depth 0} {$depth < 100000} {incr depth} {
        set net [[$inst findITerm SI] getNet]
        while 1 {
            set driver [flow::driver_of $net]
            if {[lindex $driver 0] eq "port"} {
                if {![regexp {^scan_in\[([0-9]+)\]$} [lindex $driver 1] -> index]} {
                    error "func_eco.tcl: the chain through [$inst getName] starts at [lindex $driver 1]"
                }
                return $index
            }
            if {$driver eq ""} {
                error "func_eco.tcl: the chain through [$inst getName] has an undriven link"
            }
            set inst [[lindex $driver 1] getInst]
            if {[$inst findITerm SI] ne "NULL"} break
            set net [[lindex [flow::signal_inputs $inst] 0] getNet]
        }
    }
    error "func_eco.tcl: no scan_in found before [$inst getName]"
}
foreach pair $new_flops {
    set inst [lindex $pair 0]
    set index [chain_of $inst]
    set line [dict get $chains $index]
    lset line 3 [expr {[lindex $line 3] + 1}]
    dict set chains $index $line
    puts "eco: [$inst getName] joins chain $index"
}
set channel [open $flow::out/reports/scan_chains.rpt w]
dict for {index line} $chains {
    puts $channel [join $line " "]
}
close $channel
