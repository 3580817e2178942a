add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro columns
# Macros whose spans overlap in x form a column: the bank columns at the west and east edges, and the channel buffer
# above the traceback memory in the middle. A column's straps are centred on the span that all its macros share.
set core [[ord::get_db_block] getCoreArea]
set core_left [flow::um [$core xMin]]
set core_right [flow::um [$core xMax]]
set columns {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
        [concat {*}[lmap master $macro_cells { flow::find_macros $master }]]] {
    set left [flow::um [[$inst getBBox] xMin]]
    set right [flow::um [[$inst getBBox] xMax]]
    if {[llength $columns] && $left < [lindex $columns end 1]} {
        lset columns end [list [expr {max($left, [lindex $columns end 0])}] [expr {min($right, [lindex $columns end 1])}]]
    } else {
        lappend columns [list $left $right]
    }
}
set column_centres [lmap column $columns { expr {([lindex $column 0] + [lindex $column 1]) / 2.0} }]

# strap pairs on M7 and M9
# A VSS and a VDD strap stand over the centre of each column, and the pairs between two columns are spread evenly at
# no more than the block's 10.8 um pitch. The macros' current then rises straight up to M9 instead of running along
# M6 to a strap beside the column.
set strap_pitch_max 10.8
set pair_centres {}
foreach centre [lrange $column_centres 0 end-1] next [lrange $column_centres 1 end] {
    set count [expr {int(ceil(($next - $centre) / $strap_pitch_max))}]
    for {set step 0} {$step < $count} {incr step} {
        lappend pair_centres [expr {$centre + $step * ($next - $centre) / $count}]
    }
}
lappend pair_centres [lindex $column_centres end]
puts "strap pairs at x = [join [lmap centre $pair_centres { format %.3f $centre }] {, }] um"

proc add_strap_pairs {layer width spacing centres} {
    set pair [expr {2 * $width + $spacing}]
    foreach centre $centres {
        set offset [expr {$centre - $pair / 2.0 + $width / 2.0 - $::core_left}]
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [expr {2 * $pair}] \
            -offset [format %.3f $offset] -number_of_straps 1
    }
}

# core grid
# M9 straps are the block's supply pins, and M8 and M9 carry nothing else. M8 keeps the block's 10.8 um pitch, which
# puts at least two pairs over every macro, the lowest being 28 um tall.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_strap_pairs M7 0.544 0.512 $pair_centres
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_strap_pairs M9 1.6 1.6 $pair_centres
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays between M6 and M7, and between M8 and M9, break the via spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps cross the horizontal M4 supply bars of each macro, which is why macros stay R0 or MY.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply check
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set missing [flow::macro_straps_missing $macro_cells]
if {[llength $missing]} {
    error "grid_l8.tcl: [join $missing {; }]"
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "grid_l8.tcl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
