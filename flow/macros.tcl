set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [flow::um [$core xMin]]
set core_right [flow::um [$core xMax]]
set core_bottom [flow::um [$core yMin]]
set core_top [flow::um [$core yMax]]
set core_centre_x [expr {($core_left + $core_right) / 2}]
set core_centre_y [expr {($core_bottom + $core_top) / 2}]

# macros stand on a grid that fits both the rows and the M4 tracks, counted from the die origin, since their pins
# are reached on M4 tracks alone.
proc gcd {a b} {
    return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set row_step [flow::dbu $row_height]
set track_step [flow::dbu $m4_pitch]
set macro_grid [expr {$row_step * $track_step / [gcd $row_step $track_step]}]

proc on_grid {y {rounding round}} {
    set y [flow::dbu $y]
    set offset [dict get {round 0.5 floor 0 ceil 1} $rounding]
    set steps [expr {int(floor(($y + $offset * ($::macro_grid - 1)) / double($::macro_grid)))}]
    return [flow::um [expr {$steps * $::macro_grid}]]
}

proc on_site {x} {
    return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

# every macro has its signal pins on its west edge in R0, and MY turns them east
proc place_one {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set left [expr {[flow::um [$box xMin]] - ($orientation eq "R0" ? $::macro_pin_halo : $::macro_halo)}]
    set right [expr {[flow::um [$box xMax]] + ($orientation eq "MY" ? $::macro_pin_halo : $::macro_halo)}]
    set bottom [expr {[flow::um [$box yMin]] - $::macro_halo}]
    set top [expr {[flow::um [$box yMax]] + $::macro_halo}]
    set left [expr {max($left, $::core_left)}]
    set right [expr {min($right, $::core_right)}]
    set bottom [expr {max($bottom, $::core_bottom)}]
    set top [expr {min($top, $::core_top)}]
    odb::dbBlockage_create $::block [flow::dbu $left] [flow::dbu $bottom] [flow::dbu $right] [flow::dbu $top]
}

# LLR banks
# two columns flush with the west and east core edges, centred on the middle band, pins facing the PE array.
set banks [flow::find_macros fakeregfile_64x64]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [flow::um [$bank_master getWidth]]
set bank_pitch [on_grid [flow::um [$bank_master getHeight]] ceil]
set per_column [expr {([llength $banks] + 1) / 2}]
set column_top [on_grid [expr {$core_centre_y + $per_column * $bank_pitch / 2}]]
foreach inst $banks index [lsearch -all $banks *] {
    set row [expr {$index % $per_column}]
    set y [expr {$column_top - ($row + 1) * $bank_pitch}]
    if {$index < $per_column} {
        place_one $inst $core_left $y MY
    } else {
        place_one $inst [on_site [expr {$core_right - $bank_width}]] $y R0
    }
}

# channel buffer
# upright against the north core edge, just east of the centre, pins facing the input buffer to its west.
set channel_buffer [flow::find_macros fakeregfile_128x64]
set master [[lindex $channel_buffer 0] getMaster]
set y [on_grid [expr {$core_top - [flow::um [$master getHeight]]}] floor]
place_one [lindex $channel_buffer 0] [on_site [expr {$core_centre_x + $channel_buffer_offset}]] $y R0

# traceback memory
# upright against the south core edge, just east of the centre, pins facing the traceback and result logic.
set traceback_memory [flow::find_macros fakeram7_256x32]
place_one [lindex $traceback_memory 0] [on_site [expr {$core_centre_x + $traceback_offset}]] [on_grid $core_bottom ceil] R0

# legality
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        error "macros.tcl: [$inst getName] is placed [$inst getOrient]; only R0 and MY reach the supply straps"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macros.tcl: [$inst getName] lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros.tcl: [$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
