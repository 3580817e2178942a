# pin groups by edge: the centre as a share of the edge, or "band" for the south band of the west and east edges.
# Bits run by index, west to east on the north and south edges and south to north on the others.
set pin_groups {
    north 0.25 {in_valid in_ready in_first in_log2n in_payload in_rnti in_dci in_frozen in_llr}
    north 0.5 {clk rst_n}
    north 0.75 {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
    south 0.25 {scan_en test_mode scan_in}
    south 0.5 {out_valid out_ready out_last out_data}
    south 0.75 {scan_out}
    west band {pt_in_data pt_in_valid}
    east band {pt_out_data pt_out_valid}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [flow::um [$die dx]]
set die_height [flow::um [$die dy]]
set core_bottom [flow::um [[$block getCoreArea] yMin]]

set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
    }
    dict lappend ports $base [list $bit $name]
}

proc track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set placed {}
foreach {edge centre bases} $pin_groups {
    set names {}
    foreach base $bases {
        if {![dict exists $ports $base]} {
            error "pins.tcl: the design has no port $base"
        }
        foreach pair [lsort -integer -index 0 [dict get $ports $base]] {
            lappend names [lindex $pair 1]
        }
    }
    if {$edge in {north south}} {
        set span [expr {([llength $names] - 1) * $pin_pitch_vertical}]
        set start [track [expr {$centre * $die_width - $span / 2}] 0.012 0.048]
        set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
        foreach name $names {
            place_pin -pin_name $name -layer $pin_layer_vertical -location [list $start $y] -pin_size [list 0.024 $pin_length]
            set start [expr {$start + $pin_pitch_vertical}]
        }
    } else {
        set span [expr {([llength $names] - 1) * $pin_pitch_horizontal}]
        set start [track [expr {$core_bottom + ($south_band - $span) / 2}] 0.012 0.048]
        set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
        foreach name $names {
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $start] -pin_size [list $pin_length 0.024]
            set start [expr {$start + $pin_pitch_horizontal}]
        }
    }
    lappend placed {*}$names
}

set missing [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name
}]
if {[llength $missing]} {
    error "pins.tcl: no edge for [join $missing {, }]"
}
