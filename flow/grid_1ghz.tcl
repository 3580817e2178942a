add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro columns
# Macros whose spans overlap in x form a column: the bank columns at the west and east edges, and the channel buffer
# above the traceback memory in the middle.
set core [[ord::get_db_block] getCoreArea]
set core_left [flow::um [$core xMin]]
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
puts "macro columns centred at x = [join [lmap centre $column_centres { format %.3f $centre }] {, }] um"

# core grid
# M8 and the M9 straps, which are the block's supply pins, are the block's, so a parent wired for the block fits
# this grade. The drop at 1.0 GHz is set by the bank macros, so M7 gets a strap pair of its own over the centre of
# each macro column, beside the block's pairs at 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset $m7_strap_offset
set m7_pair [expr {2 * 0.544 + 0.512}]
foreach centre $column_centres {
    set offset [expr {$centre - $m7_pair / 2.0 + 0.544 / 2.0 - $core_left}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch [expr {2 * $m7_pair}] \
        -offset [format %.3f $offset] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays between M6 and M7, and between M8 and M9, break the via spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps cross the horizontal M4 supply bars of each macro at twice the block's density, and M6 straps over the
# macro join them to the M7 pairs above the column.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# supply check
set missing [flow::macro_straps_missing $macro_cells]
if {[llength $missing]} {
    error "grid_1ghz.tcl: [join $missing {; }]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "grid_1ghz.tcl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
