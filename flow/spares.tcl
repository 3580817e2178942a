source flow/setup.tcl
source flow/lib.tcl
source $spare_plan

flow::load_stage stitch
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [flow::dbu $site_width]
set row_step [flow::dbu $row_height]

# rows by height
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# what a cluster may not overlap: fixed cells, macros and their keep-outs
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# tie cells of a cluster
set tie_cells {TIEHIx1 1 TIELOx1 1}
if {$spare_tie_loads ne ""} {
    if {![string is integer -strict $spare_tie_loads] || $spare_tie_loads < 1} {
        error "spares.tcl: spare_tie_loads is $spare_tie_loads, not a count of loads"
    }
    set tied_inputs {TIEHIx1 0 TIELOx1 0}
    foreach {cell count} $spare_cells {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
            error "spares.tcl: no cell ${cell}_ASAP7_75t_$spare_flavour"
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] in {INPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
                dict incr tied_inputs [expr {[$mterm getName] in $spare_tied_high ? "TIEHIx1" : "TIELOx1"}] $count
            }
        }
    }
    set tie_cells [dict map {cell inputs} $tied_inputs {
        expr {max(1, ($inputs + $spare_tie_loads - 1) / $spare_tie_loads)}
    }]
}

# cluster layout: the cells in the order of the settings, then the tie cells, left to right in rows
set row_limit [flow::dbu $spare_cluster_width]
set layout {}
set widths {0}
foreach {cell count} [concat $spare_cells $tie_cells] {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares.tcl: no cell ${cell}_ASAP7_75t_$spare_flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
        set width [$master getWidth]
        if {[lindex $widths end] + $width > $row_limit} {
            lappend widths 0
        }
        lappend layout [list $master ${cell}_$index [expr {[llength $widths] - 1}] [lindex $widths end]]
        lset widths end [expr {[lindex $widths end] + $width}]
    }
}
set cluster_width [tcl::mathfunc::max {*}$widths]
set cluster_height [expr {[llength $widths] * $row_step}]

# moves that keep a cluster on sites and rows, nearest first
set reach_sites [expr {int([flow::dbu $spare_search] / $site_step)}]
set reach_rows [expr {int([flow::dbu $spare_search] / $row_step)}]
set moves {}
for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx 2} {
    for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
        set distance [expr {hypot($dx * $site_step, $dy * $row_step)}]
        if {$distance <= [flow::dbu $spare_search]} {
            lappend moves [list $distance [expr {$dx * $site_step}] [expr {$dy * $row_step}]]
        }
    }
}
set moves [lsort -real -index 0 $moves]

proc overlaps {box others} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            return 1
        }
    }
    return 0
}

# the lower left corner of the nearest free spot for a cluster centred at x y, in dbu
proc find_spot {x y} {
    set origin_x [$::core xMin]
    set origin_y [$::core yMin]
    set left [expr {$origin_x + round(($x - $::cluster_width / 2.0 - $origin_x) / double($::site_step)) * $::site_step}]
    set bottom [expr {$origin_y + round(($y - $::cluster_height / 2.0 - $origin_y) / double($::row_step)) * $::row_step}]
    set margin [expr {[flow::dbu $::spare_search] + $::row_limit + $::cluster_height}]
    set near {}
    foreach box $::obstacles {
        lassign $box u1 v1 u2 v2
        if {$u2 > $left - $margin && $u1 < $left + $margin && $v2 > $bottom - $margin && $v1 < $bottom + $margin} {
            lappend near $box
        }
    }
    foreach move $::moves {
        lassign $move distance dx dy
        set spot_x [expr {$left + $dx}]
        set spot_y [expr {$bottom + $dy}]
        set free 1
        for {set row 0} {$row < [llength $::widths] && $free} {incr row} {
            set row_y [expr {$spot_y + $row * $::row_step}]
            set row_box [list $spot_x $row_y [expr {$spot_x + [lindex $::widths $row]}] [expr {$row_y + $::row_step}]]
            set inside 0
            if {[dict exists $::rows $row_y]} {
                foreach segment [dict get $::rows $row_y] {
                    lassign $segment start end
                    if {$start <= $spot_x && [lindex $row_box 2] <= $end} {
                        set inside 1
                    }
                }
            }
            set free [expr {$inside && ![overlaps $row_box $near]}]
        }
        if {$free} {
            return [list $spot_x $spot_y]
        }
    }
    error "spares.tcl: no free spot within $::spare_search um of [flow::um $x] [flow::um $y]"
}

# targets: the grid, then rings around the control units' registers
set targets {}
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend targets r${row}c$column [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] \
            [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    }
}
set radius [flow::dbu $spare_control_radius]
foreach {label prefix count} $spare_control {
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match $prefix.* [$inst getName]] || ![$master isSequential] || [$master isBlock]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
        set sum_y [expr {$sum_y + $y + [$master getHeight] / 2.0}]
        incr registers
    }
    if {!$registers} {
        error "spares.tcl: no register under $prefix"
    }
    set centre_x [expr {$sum_x / $registers}]
    set centre_y [expr {$sum_y / $registers}]
    for {set index 0} {$index < $count} {incr index} {
        set angle [expr {2 * acos(-1) * $index / $count}]
        set x [expr {$centre_x + $radius * cos($angle)}]
        set y [expr {$centre_y + $radius * sin($angle)}]
        set x [expr {min(max($x, [$core xMin] + $cluster_width / 2.0), [$core xMax] - $cluster_width / 2.0)}]
        set y [expr {min(max($y, [$core yMin] + $cluster_height / 2.0), [$core yMax] - $cluster_height / 2.0)}]
        lappend targets $label$index $x $y
    }
    puts [format "spares: %s registers of %s centred at %.1f %.1f" $registers $prefix [flow::um $centre_x] [flow::um $centre_y]]
}

# clusters
# The tie cells hold every input: SETN and RESETN high, all else low, so a spare flop sits on no clock and no chain.
# Gates and tie cells are not to be touched by repair. The flops are left free until the clock tree is built,
# since a flop that may not be touched stops the tree builder.
file mkdir $flow::out/reports
set channel [open $flow::out/reports/spares.rpt w]
set created 0
foreach {cluster x y} $targets {
    lassign [find_spot $x $y] left bottom
    set tie_nets {}
    foreach {cell suffix} {TIEHIx1 tie_hi TIELOx1 tie_lo} {
        for {set index 0} {$index < [dict get $tie_cells $cell]} {incr index} {
            set name spare_${cluster}_$suffix[expr {$index ? "_$index" : ""}]
            dict lappend tie_nets $cell [odb::dbNet_create $block $name]
        }
    }
    set cells {}
    foreach item $layout {
        lassign $item master suffix row offset
        set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
        set row_y [expr {$bottom + $row * $row_step}]
        foreach segment [dict get $rows $row_y] {
            lassign $segment start end orientation
            if {$start <= $left + $offset && $left + $offset < $end} {
                $inst setOrient $orientation
            }
        }
        $inst setLocation [expr {$left + $offset}] $row_y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        incr created
    }
    set gap [flow::dbu $spare_gap]
    lappend obstacles [list [expr {$left - $gap}] [expr {$bottom - $gap}] [expr {$left + $cluster_width + $gap}] \
        [expr {$bottom + $cluster_height + $gap}]]

    # tie cell n drives net n, and the inputs fill the nets in order
    set drivers {TIEHIx1 0 TIELOx1 0}
    set loads {TIEHIx1 0 TIELOx1 0}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set cell [lindex [split $master _] 0]
        if {[dict exists $tie_cells $cell]} {
            [flow::signal_output $inst] connect [lindex [dict get $tie_nets $cell] [dict get $drivers $cell]]
            dict incr drivers $cell
        } else {
            foreach iterm [flow::signal_inputs $inst] {
                set tie [expr {[[$iterm getMTerm] getName] in $spare_tied_high ? "TIEHIx1" : "TIELOx1"}]
                set index [expr {$spare_tie_loads eq "" ? 0 : [dict get $loads $tie] / $spare_tie_loads}]
                $iterm connect [lindex [dict get $tie_nets $tie] $index]
                dict incr loads $tie
            }
        }
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [concat {*}[dict values $tie_nets]] {
        $net setDoNotTouch 1
    }
    puts $channel [format "%s %.3f %.3f %.3f %.3f %d" $cluster [flow::um $x] [flow::um $y] \
        [flow::um [expr {$left + $cluster_width / 2}]] [flow::um [expr {$bottom + $cluster_height / 2}]] [llength $cells]]
}
close $channel
global_connect
puts "spares: [expr {[llength $targets] / 3}] clusters, $created cells"

flow::save_stage spares
