#!/usr/bin/env tclsh
# Usage: tclsh scripts/check_floorplan.tcl -def PLACED.def -netlist SYNTH.v [-settings flow/setup.tcl]
#            [-utilization-max FRACTION]
# exits 0 when every item passes, 1 when one fails and 2 when the check cannot run. The netlist utilization is held
# to the settings' netlist_utilization_max unless -utilization-max gives the level's own limit.

proc usage {} {
    puts stderr "usage: tclsh scripts/check_floorplan.tcl -def PLACED.def -netlist SYNTH.v \[-settings flow/setup.tcl\]\
        \[-utilization-max FRACTION\]"
    exit 2
}

proc stop {message} {
    puts stderr "check_floorplan: $message"
    puts "FLOORPLAN CHECK ERROR"
    exit 2
}

set options [dict create -settings flow/setup.tcl]
foreach {key value} $argv {
    if {$key ni {-def -netlist -settings -utilization-max} || $value eq ""} usage
    dict set options $key $value
}
foreach key {-def -netlist} {
    if {![dict exists $options $key]} usage
}
foreach key {-def -netlist -settings} {
    if {![file readable [dict get $options $key]]} {
        stop "cannot read [dict get $options $key]"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
}
source [dict get $options -settings]
if {[dict exists $options -utilization-max]} {
    set netlist_utilization_max [dict get $options -utilization-max]
    if {![string is double -strict $netlist_utilization_max] || $netlist_utilization_max <= 0 || $netlist_utilization_max > 1} {
        stop "-utilization-max must be a fraction, not $netlist_utilization_max"
    }
}

# results
set failures 0
proc result {item passed text} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# LEF: class, size and pin directions of every cell
set cells {}
foreach lef [list $tech_lef {*}$cell_lefs] {
    set macro {}
    set pin {}
    foreach line [split [read_file $lef] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set macro [lindex $words 1]
                dict set cells $macro class {}
                dict set cells $macro pins {}
            }
            CLASS {
                if {$macro ne "" && $pin eq ""} {
                    dict set cells $macro class [lrange $words 1 end-1]
                }
            }
            SIZE {
                if {$macro ne ""} {
                    dict set cells $macro width [lindex $words 1]
                    dict set cells $macro height [lindex $words 3]
                }
            }
            PIN {
                set pin [lindex $words 1]
            }
            DIRECTION {
                if {$pin ne ""} {
                    dict set cells $macro pins $pin [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin {}
                } elseif {[lindex $words 1] eq $macro} {
                    set macro {}
                }
            }
        }
    }
}
foreach master $macro_cells {
    if {![dict exists $cells $master width]} {
        stop "no LEF size for $master"
    }
}

proc area_of {master} {
    if {![dict exists $::cells $master width]} {
        stop "no LEF size for $master"
    }
    return [expr {[dict get $::cells $master width] * [dict get $::cells $master height]}]
}

proc is_block {master} {
    return [string match BLOCK* [dict get $::cells $master class]]
}

# DEF
set text [read_file [dict get $options -def]]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    stop "the DEF has no UNITS"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_left die_bottom die_right die_top]} {
    stop "the DEF has no rectangular DIEAREA"
}
proc section {name} {
    set start [string first "\n$name " $::text]
    set end [string first "\nEND $name" $::text]
    if {$start < 0 || $end < $start} {
        return {}
    }
    set start [string first "\n" $::text [expr {$start + 1}]]
    return [lmap statement [split [string map [list "\n" " "] [string range $::text $start $end]] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set statement
    }]
}

set core_left {}
foreach line [split [string range $text 0 [string first "\nCOMPONENTS " $text]] "\n"] {
    if {![regexp {^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;} $line -> x y orientation count step]} continue
    set right [expr {$x + $count * $step}]
    if {$core_left eq ""} {
        lassign [list $x $y $right $y] core_left core_bottom core_right core_top
    }
    set core_left [expr {min($core_left, $x)}]
    set core_bottom [expr {min($core_bottom, $y)}]
    set core_right [expr {max($core_right, $right)}]
    set core_top [expr {max($core_top, $y)}]
}
if {$core_left eq ""} {
    stop "the DEF has no rows"
}
set row_step [expr {round($row_height * $dbu)}]
set core_top [expr {$core_top + $row_step}]
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom) / $dbu / $dbu}]

set components {}
foreach statement [section COMPONENTS] {
    if {![regexp {^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master status x y orientation]} {
        if {[regexp {^- (\S+) (\S+)} $statement -> name master]} {
            stop "$name ($master) is not placed"
        }
        stop "unread component: [string range $statement 0 80]"
    }
    dict set components $name [list $master $x $y $orientation]
}
set pins {}
set inputs {}
foreach statement [section PINS] {
    if {![regexp {^- (\S+) \+ NET (\S+)} $statement -> name net]} {
        stop "unread pin: [string range $statement 0 80]"
    }
    if {[regexp {\+ DIRECTION INPUT} $statement]} {
        dict set inputs $name 1
    }
    if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
        dict set pins $name [list supply [regexp -all -inline {LAYER (\S+)} $statement]]
        continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2 x y]} {
        stop "pin $name is not placed"
    }
    dict set pins $name [list signal $layer [expr {$x + ($x1 + $x2) / 2}] [expr {$y + ($y1 + $y2) / 2}]]
}
set nets {}
set net_of {}
foreach statement [section NETS] {
    if {![regexp {^- (\S+)(.*)$} $statement -> name rest]} {
        stop "unread net: [string range $statement 0 80]"
    }
    set routing [string first " + " $rest]
    set connections [expr {$routing < 0 ? $rest : [string range $rest 0 $routing]}]
    set members [regexp -all -inline {\( (\S+) (\S+) \)} $connections]
    set list {}
    foreach {-> inst pin} $members {
        lappend list [list $inst $pin]
        dict set net_of "$inst/$pin" $name
    }
    dict set nets $name $list
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $rest] {
        dict set routed_layers $layer 1
    }
}

# netlist utilization
# synthesized cells, with the scan twin's area for every flop that the layout swaps, and the macros, over the core.
set cell_area 0.0
set macro_area 0.0
foreach {-> master} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\($} [read_file [dict get $options -netlist]]] {
    if {[dict exists $scan_swap $master]} {
        set master [dict get $scan_swap $master]
    }
    if {[is_block $master]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
if {$cell_area == 0} {
    stop "no cells read from [dict get $options -netlist]"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result netlist_utilization [expr {$utilization <= $netlist_utilization_max}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; outline set at %.0f%%, at most %.0f%%)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $netlist_utilization}] [expr {100 * $netlist_utilization_max}]]

# placed utilization
set placed_area 0.0
set macros {}
dict for {name component} $components {
    lassign $component master x y orientation
    set class [dict get $cells $master class]
    if {[is_block $master]} {
        dict set macros $name $component
    }
    if {$class ni {{CORE SPACER}}} {
        set placed_area [expr {$placed_area + [area_of $master]}]
    }
}
set placed [expr {$placed_area / $core_area}]
result placed_utilization [expr {$placed <= $placed_utilization_max}] \
    [format "%.2f%% of the core with taps, buffers and macros (at most %.0f%%)" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]

# macros: orientation, inside the core, no overlap
set orientation_faults {}
set place_faults {}
set boxes {}
dict for {name component} $macros {
    lassign $component master x y orientation
    set width [expr {round([dict get $cells $master width] * $dbu)}]
    set height [expr {round([dict get $cells $master height] * $dbu)}]
    if {$orientation in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    if {$orientation ni {N FN}} {
        lappend orientation_faults "$name $orientation"
    }
    if {$x < $core_left || $y < $core_bottom || $x + $width > $core_right || $y + $height > $core_top} {
        lappend place_faults "$name outside the core"
    }
    foreach {other box} $boxes {
        lassign $box left bottom right top
        if {$x < $right && $left < $x + $width && $y < $top && $bottom < $y + $height} {
            lappend place_faults "$name overlaps $other"
        }
    }
    lappend boxes $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
result macro_count [expr {[dict size $macros] > 0}] "[dict size $macros] macros"
result macro_orientation [expr {![llength $orientation_faults]}] \
    [expr {[llength $orientation_faults] ? [join $orientation_faults {, }] : "every macro is R0 or MY"}]
result macro_placement [expr {![llength $place_faults]}] \
    [expr {[llength $place_faults] ? [join $place_faults {, }] : "inside the core, no overlap"}]

# halos: no cell but taps within the keep-out, wider on the pin side (west in R0, east in MY)
set halo_faults {}
set halo [expr {round($macro_halo * $dbu)}]
set pin_halo [expr {round($macro_pin_halo * $dbu)}]
set keepouts {}
foreach {name box} $boxes {
    lassign $box left bottom right top
    set orientation [lindex [dict get $macros $name] 3]
    lappend keepouts $name [list \
        [expr {$left - ($orientation eq "N" ? $pin_halo : $halo)}] [expr {$bottom - $halo}] \
        [expr {$right + ($orientation eq "FN" ? $pin_halo : $halo)}] [expr {$top + $halo}]]
}
dict for {name component} $components {
    lassign $component master x y
    set class [dict get $cells $master class]
    if {[is_block $master] || $class in {{CORE WELLTAP} {ENDCAP PRE} {ENDCAP POST} {CORE SPACER}}} continue
    if {[string match TAPCELL* $master]} continue
    set right [expr {$x + round([dict get $cells $master width] * $dbu)}]
    set top [expr {$y + round([dict get $cells $master height] * $dbu)}]
    foreach {macro box} $keepouts {
        lassign $box left bottom box_right box_top
        if {$x < $box_right && $left < $right && $y < $box_top && $bottom < $top} {
            lappend halo_faults "$name in the keep-out of $macro"
        }
    }
}
result macro_halos [expr {![llength $halo_faults]}] \
    [expr {[llength $halo_faults] ? "[llength $halo_faults] cells, such as [lindex $halo_faults 0]" : "no cell within [format %.1f $macro_halo] um, [format %.1f $macro_pin_halo] um on the pin side"}]

# pin sides, as the specification places the interfaces
set sides {
    pt_in_* west pt_out_* east in_* north apb_* north clk north rst_n north
    out_* south scan_* south test_mode south
}
set side_faults {}
set order_faults {}
set buses {}
set south_band_top [expr {$core_bottom + round($south_band * $dbu)}]
set die_centre [expr {($die_left + $die_right) / 2}]
dict for {name pin} $pins {
    if {[lindex $pin 0] ne "signal"} continue
    lassign $pin -> layer x y
    set distances [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set expected {}
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        lappend side_faults "$name has no side in the specification"
    } elseif {$edge ne $expected} {
        lappend side_faults "$name on the $edge edge"
    } elseif {[string match pt_* $name] && $y > $south_band_top} {
        lappend side_faults "$name above the south band"
    } elseif {[string match in_* $name] && $x > $die_centre} {
        lappend side_faults "$name in the east half"
    } elseif {[string match apb_* $name] && $x < $die_centre} {
        lappend side_faults "$name in the west half"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit [expr {$edge in {north south} ? $x : $y}]]
    }
}
dict for {base bits} $buses {
    set places [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
    if {$places ne [lsort -integer $places]} {
        lappend order_faults $base
    }
}
result pin_sides [expr {![llength $side_faults]}] \
    [expr {[llength $side_faults] ? "[llength $side_faults] pins, such as [join [lrange $side_faults 0 2] {; }]" : "[dict size $pins] pins on their edges"}]
result pin_order [expr {![llength $order_faults]}] \
    [expr {[llength $order_faults] ? "not by bit index: [join $order_faults {, }]" : "every bus by bit index"}]

# routing layers: signals on M1 to M7, supply pins on M9
set layer_faults {}
set max_number [string range $max_layer 1 end]
foreach {setting value} [list min_signal_layer $min_signal_layer max_signal_layer $max_signal_layer] {
    if {![regexp {^M(\d+)$} $value -> number] || $number < 1 || $number > $max_number} {
        lappend layer_faults "$setting $value"
    }
}
dict for {name pin} $pins {
    if {[lindex $pin 0] eq "signal"} {
        if {![regexp {^M(\d+)$} [lindex $pin 1] -> number] || $number > $max_number} {
            lappend layer_faults "$name on [lindex $pin 1]"
        }
    } else {
        foreach {-> layer} [lindex $pin 1] {
            if {$layer ne "M9"} {
                lappend layer_faults "supply pin $name on $layer"
            }
        }
    }
}
if {[info exists routed_layers]} {
    foreach layer [dict keys $routed_layers] {
        if {[string range $layer 1 end] > $max_number} {
            lappend layer_faults "signal wires on $layer"
        }
    }
}
result routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join $layer_faults {, }] : "signals on M1 to $max_layer, supply pins on M9"}]

# scan chains
proc pin_direction {inst pin} {
    set master [lindex [dict get $::components $inst] 0]
    if {![dict exists $::cells $master pins $pin]} {
        return {}
    }
    return [dict get $::cells $master pins $pin]
}

proc driver {net} {
    foreach member [dict get $::nets $net] {
        lassign $member inst pin
        if {$inst eq "PIN"} {
            if {[dict exists $::inputs $pin]} {
                return [list PIN $pin]
            }
        } elseif {[pin_direction $inst $pin] eq "OUTPUT"} {
            return $member
        }
    }
    return {}
}

proc readers {net} {
    set found {}
    foreach member [dict get $::nets $net] {
        lassign $member inst pin
        if {$inst eq "PIN" || [pin_direction $inst $pin] eq "INPUT"} {
            lappend found $member
        }
    }
    return $found
}

proc is_flop {inst} {
    set master [lindex [dict get $::components $inst] 0]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

proc single_input {inst} {
    set master [lindex [dict get $::components $inst] 0]
    set inputs [lmap {pin direction} [dict get $::cells $master pins] { if {$direction ne "INPUT"} continue; set pin }]
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : {}}]
}

proc domain {inst} {
    if {![dict exists $::net_of "$inst/CLK"]} {
        return {}
    }
    set net [dict get $::net_of "$inst/CLK"]
    if {![dict exists $::clock_of_net $net]} {
        dict set ::clock_of_net $net [trace_clock $inst]
    }
    return [dict get $::clock_of_net $net]
}

proc trace_clock {inst} {
    set pin CLK
    for {set depth 0} {$depth < 40} {incr depth} {
        if {![dict exists $::net_of "$inst/$pin"]} {
            return {}
        }
        lassign [driver [dict get $::net_of "$inst/$pin"]] inst pin
        if {$inst eq "PIN"} {
            return $pin
        }
        if {$inst eq ""} {
            return {}
        }
        set master [lindex [dict get $::components $inst] 0]
        if {[string match ICG* $master]} {
            set pin CLK
        } else {
            set pin [single_input $inst]
            if {$pin eq ""} {
                return {}
            }
        }
    }
    return {}
}

set clock_of_net {}
set scan_flops {}
set stitched 0
# spare flops stay off the chains, with SI tied low
dict for {name component} $components {
    if {![string match SDF* [lindex $component 0]] || [string match spare_* $name]} continue
    dict set scan_flops $name 0
    if {[dict exists $net_of "$name/SI"]} {
        set stitched 1
    }
}

# the pins that a net reaches through buffers and inverters, as port buffers and repair trees stand in a chain
proc leaves {net {depth 0}} {
    set found {}
    foreach member [readers $net] {
        lassign $member inst pin
        set gate [expr {$inst ne "PIN" && $pin eq "A" && [lindex [dict get $::components $inst] 0] eq $::scan_out_gate}]
        if {!$gate && ($inst eq "PIN" || [is_flop $inst] || [single_input $inst] eq "" || $depth > 12)} {
            lappend found $member
            continue
        }
        set master [lindex [dict get $::components $inst] 0]
        foreach {name direction} [dict get $::cells $master pins] {
            if {$direction eq "OUTPUT" && [dict exists $::net_of "$inst/$name"]} {
                lappend found {*}[leaves [dict get $::net_of "$inst/$name"] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# A synchronizer's first stage takes data from another domain within three gates and feeds one cell alone.
proc first_stage {inst domain} {
    if {![dict exists $::net_of "$inst/QN"]} {
        return 0
    }
    set functional [lmap member [leaves [dict get $::net_of "$inst/QN"]] {
        lassign $member reader pin
        if {$pin eq "SI" || ($reader eq "PIN" && [string match scan_out* $pin])} continue
        set member
    }]
    if {[llength $functional] != 1 || [lindex $functional 0 0] eq "PIN"} {
        return 0
    }
    set sources {}
    set front [list $inst/D]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach term $front {
            if {![dict exists $::net_of $term]} continue
            lassign [driver [dict get $::net_of $term]] source pin
            if {$source eq "" || $source eq "PIN"} continue
            if {[is_flop $source]} {
                lappend sources $source
                continue
            }
            set master [lindex [dict get $::components $source] 0]
            foreach {name direction} [dict get $::cells $master pins] {
                if {$direction eq "INPUT"} {
                    lappend next $source/$name
                }
            }
        }
        set front $next
    }
    set foreign 0
    foreach source $sources {
        if {[domain $source] ne $domain} {
            set foreign 1
        }
    }
    return $foreign
}

# pass-through stages: near their own edges, in the south band
proc stage_flops {pattern side} {
    set flops {}
    dict for {name pin} $::pins {
        if {![string match $pattern $name] || ![dict exists $::net_of "PIN/$name"]} continue
        set net [dict get $::net_of "PIN/$name"]
        if {$side eq "input"} {
            foreach member [leaves $net] {
                if {[lindex $member 0] ne "PIN" && [is_flop [lindex $member 0]]} {
                    lappend flops [lindex $member 0]
                }
            }
            continue
        }
        for {set depth 0} {$depth < 8} {incr depth} {
            lassign [driver $net] inst pin
            if {$inst eq "" || $inst eq "PIN"} break
            if {[is_flop $inst]} {
                lappend flops $inst
                break
            }
            set input [single_input $inst]
            if {$input eq "" || ![dict exists $::net_of "$inst/$input"]} break
            set net [dict get $::net_of "$inst/$input"]
        }
    }
    return $flops
}

set reach [expr {round($passthru_reach * $dbu)}]
set passthru_faults {}
foreach {stage pattern side} {first pt_in_* input second pt_out_* output} {
    set flops [stage_flops $pattern $side]
    if {[llength $flops] != 257} {
        lappend passthru_faults "[llength $flops] $stage-stage flops, not 257"
    }
    foreach flop $flops {
        lassign [dict get $components $flop] master x y
        set right [expr {$x + round([dict get $cells $master width] * $dbu)}]
        set top [expr {$y + round([dict get $cells $master height] * $dbu)}]
        if {$side eq "input" ? $right > $core_left + $reach : $x < $core_right - $reach} {
            lappend passthru_faults "$flop is over [format %.0f $passthru_reach] um from its edge"
        } elseif {$top > $south_band_top} {
            lappend passthru_faults "$flop above the south band"
        }
    }
}
result passthru_stages [expr {![llength $passthru_faults]}] \
    [expr {[llength $passthru_faults] ? "[llength $passthru_faults] faults, such as [lindex $passthru_faults 0]" : "both stages within [format %.0f $passthru_reach] um of their edges in the south band"}]

if {!$stitched} {
    result scan_chains 1 "[dict size $scan_flops] scan flops, chains not stitched yet"
} else {
    set chain_faults {}
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set port "scan_in\[$index\]"
        if {![dict exists $net_of "PIN/$port"]} {
            lappend chain_faults "$port drives nothing"
            continue
        }
        set net [dict get $net_of "PIN/$port"]
        set chain {}
        set end {}
        while {1} {
            set next [leaves $net]
            set flop {}
            foreach member $next {
                lassign $member inst pin
                if {$inst eq "PIN" && $pin eq "scan_out\[$index\]"} {
                    set end $pin
                }
                if {$inst ne "PIN" && $pin eq "SI"} {
                    set flop $inst
                }
            }
            if {$end ne "" || $flop eq ""} break
            if {[dict get $scan_flops $flop]} {
                lappend chain_faults "$flop is in two chains"
                break
            }
            dict set scan_flops $flop 1
            lappend chain $flop
            if {![dict exists $net_of "$flop/QN"]} break
            set net [dict get $net_of "$flop/QN"]
        }
        if {$end eq ""} {
            lappend chain_faults "chain $index does not reach scan_out\[$index\]"
            continue
        }
        lappend lengths [llength $chain]
        set domains [lsort -unique [lmap flop $chain { domain $flop }]]
        if {[llength $domains] != 1 || $domains eq ""} {
            lappend chain_faults "chain $index spans the clocks {$domains}"
            continue
        }
        if {[llength $chain] && [first_stage [lindex $chain end] $domains]} {
            lappend chain_faults "chain $index ends on the synchronizer stage [lindex $chain end]"
        }
    }
    set left [llength [lmap {flop seen} $scan_flops { if {$seen} continue; set flop }]]
    if {$left} {
        lappend chain_faults "$left scan flops in no chain"
    }
    result scan_chains [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one clock each"}]
}

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
