source flow/setup.tcl
source flow/lib.tcl

flow::load_stage global
set block [ord::get_db_block]

# clock domain: the port behind buffers, inverters and clock gates
set domains {}
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::domains $net]} {
        dict set ::domains $net [clock_port $net]
    }
    return [dict get $::domains $net]
}

proc clock_port {net} {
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

# registers within a few gates before a pin
proc registers_before {iterm depth} {
    set found {}
    set driver [flow::driver_of [$iterm getNet]]
    if {[lindex $driver 0] ne "pin"} {
        return {}
    }
    set inst [[lindex $driver 1] getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list $inst]
    }
    if {$depth == 0} {
        return {}
    }
    foreach pin [flow::signal_inputs $inst] {
        lappend found {*}[registers_before $pin [expr {$depth - 1}]]
    }
    return $found
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [domain_of $inst]
    if {$domain eq ""} {
        error "scan_stitch.tcl: no clock port found behind [$inst getName]"
    }
    dict set flops $inst $domain
}

# the one flop that a pin's net feeds, through gates that feed nothing else
proc sole_reader {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return {}
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
        return $inst
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    if {$depth == 0 || [llength $outputs] != 1} {
        return {}
    }
    return [sole_reader [lindex $outputs 0] [expr {$depth - 1}]]
}

# A synchronizer's first stage takes data from another domain and feeds its second stage alone. The second stage
# follows it in the chain, so that no chain ends on a first stage and its output still feeds one flop.
set follower {}
set second_stage {}
dict for {inst domain} $flops {
    set foreign 0
    foreach source [registers_before [$inst findITerm D] 3] {
        if {[$source findITerm CLK] ne "NULL" && [domain_of $source] ne $domain} {
            set foreign 1
        }
    }
    set net [[$inst findITerm QN] getNet]
    if {!$foreign || $net eq "NULL"} continue
    set next [sole_reader $net 3]
    if {$next eq "" || ![dict exists $flops $next] || [dict get $flops $next] ne $domain} continue
    dict set follower $inst $next
    dict set second_stage $next $inst
}

# chains
# the chains are shared out among the domains by their flop counts. Each domain's flops are ordered in a snake over
# rows of 10 um and cut into runs of equal length, so a chain covers one compact region.
set total [dict size $flops]
set counts {}
dict for {inst domain} $flops {
    dict incr counts $domain
}
set shares {}
set given 0
dict for {domain count} $counts {
    set share [expr {max(1, int($scan_chains * $count / $total))}]
    dict set shares $domain $share
    incr given $share
}
while {$given < $scan_chains} {
    set best {}
    dict for {domain count} $counts {
        if {$best eq "" || $count / double([dict get $shares $domain]) > $best_load} {
            set best $domain
            set best_load [expr {$count / double([dict get $shares $domain])}]
        }
    }
    dict incr shares $best
    incr given
}
if {$given > $scan_chains} {
    error "scan_stitch.tcl: [dict size $counts] clock domains need more than $scan_chains chains"
}

if {[lsort [dict keys $shares]] ne [lsort $scan_clocks] || [dict get $shares [lindex $scan_clocks 0]] != 1} {
    error "scan_stitch.tcl: the chains are planned for one chain on [lindex $scan_clocks 0] and the rest on [lrange $scan_clocks 1 end], not for $shares"
}

set stripe [flow::dbu 10.0]
set chains {}
foreach domain $scan_clocks {
    set units {}
    dict for {inst owner} $flops {
        if {$owner ne $domain || [dict exists $second_stage $inst]} continue
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        set key [expr {$band % 2 ? -$x : $x}]
        set members [list $inst]
        if {[dict exists $follower $inst]} {
            lappend members [dict get $follower $inst]
        }
        lappend units [list $band $key $members]
    }
    set order {}
    foreach unit [lsort -integer -index 1 $units] {
        lappend order $unit
    }
    set order [lsort -integer -index 0 $order]
    set flat {}
    foreach unit $order {
        lappend flat [lindex $unit 2]
    }
    set count [dict get $shares $domain]
    set length [dict get $counts $domain]
    set start 0
    set taken 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal [expr {round(double($length) * ($chain + 1) / $count)}]
        set members {}
        while {$taken < $goal && $start < [llength $flat]} {
            set unit [lindex $flat $start]
            lappend members {*}$unit
            incr taken [llength $unit]
            incr start
        }
        lappend chains [list $domain $members]
    }
}

# wiring
# ASAP7's scan flops have QN only, so every stage inverts the shifted data.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set channel [open $flow::out/reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain domain members
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_stitch.tcl: the design has no scan_in\[$index\] or scan_out\[$index\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # the tie cell that held the output low gives way to the chain, behind any port buffer.
    set tied [$output getNet]
    set load $output
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [flow::driver_of $tied]
        if {[lindex $driver 0] ne "pin"} {
            error "scan_stitch.tcl: scan_out\[$index\] is not tied low"
        }
        set inst [[lindex $driver 1] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} break
        if {[llength [flow::signal_inputs $inst]] != 1} {
            error "scan_stitch.tcl: scan_out\[$index\] comes from [$inst getName]"
        }
        set load [lindex [flow::signal_inputs $inst] 0]
        set tied [$load getNet]
    }
    # scan_en is 0 in func and holds each scan_out low, so the ports stay quiet and known after reset
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $load disconnect
    $load connect $gated
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
    }
    puts $channel "chain $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr index
}
close $channel
puts "scan: [llength $chains] chains, [dict size $follower] synchronizer stages kept in pairs"

# scan_en is held by case analysis in both modes, and its tree comes from this repair
estimate_parasitics -placement
repair_design {*}$scan_repair_options

flow::save_stage stitch
