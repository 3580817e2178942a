source flow/setup.tcl
source flow/lib.tcl

# static IR drop of the placed grid, before routing
# The sign-off command judges the drop on the routed block alone. This reads a placed database's DEF with the powers
# of flow/ir_power.tcl, the layers' sheet resistances of the platform's rules, and the nets fed over the M9 straps
# that are the block's supply pins, as a parent would feed them. No Liberty is read here, because with Liberty loaded
# the analysis spreads a macro's current over all its supply metal, where sign-off's takes it in at one point, and
# read five times less drop at the macros.
set stage place
if {[info exists ::env(IR_STAGE)]} {
    set stage $::env(IR_STAGE)
}
set limit_pct 2.0
set supply 0.7
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $flow::out/$stage.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# macro supply pins
# The analysis joins an instance's supply pin to the nearest metal of its net, reached or not. A macro's supply pin
# on whose shapes no via of its net lands is open, so the estimate fails on it instead. Shapes of a pin that a via
# reaches are joined inside the macro, so a bar without a via of its own is only counted.
proc macro_pin_boxes {inst net_name} {
    set boxes {}
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        error "ir_place.tcl: [$inst getName] stands $orientation, and macros stand R0 or MY"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x0 [$box xMin]
                set x1 [$box xMax]
                if {$orientation eq "MY"} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + $x0}] [expr {$y + [$box yMin]}] \
                    [expr {$x + $x1}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

proc via_points {net layer} {
    set points {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            set bottom [[$via getBottomLayer] getName]
            if {$bottom ne $layer} continue
            lassign [$sbox getViaXY] x y
            lappend points [list $bottom $x $y]
        }
    }
    return $points
}

set open_pins {}
set bare_shapes 0
foreach net_name {VDD VSS} {
    set points [via_points [$block findNet $net_name] M4]
    foreach inst [concat {*}[lmap master $macro_cells { flow::find_macros $master }]] {
        set reached 0
        set unreached 0
        foreach pin [macro_pin_boxes $inst $net_name] {
            lassign $pin layer x0 y0 x1 y1
            set found 0
            foreach point $points {
                lassign $point bottom x y
                if {$bottom eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set found 1
                    break
                }
            }
            if {$found} {
                incr reached
            } else {
                incr unreached
            }
        }
        if {$reached == 0} {
            lappend open_pins "[$inst getName]/$net_name"
        }
        incr bare_shapes $unreached
    }
}
puts "macro supply pins without a via: [llength $open_pins], shapes of reached pins without one: $bare_shapes"
foreach pin $open_pins {
    puts "  open: $pin"
}

# instance power
set file $flow::out/reports/$stage.ir_power.txt
set channel [open $file]
set total_w 0.0
while {[gets $channel line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "ir_place.tcl: unread line in $file: $line"
    }
    lassign $line name power
    # DEF keeps the bus brackets of instance names escaped
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ir_place.tcl: $name of $file is not in the layout"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_w [expr {$total_w + $power}]
}
close $channel
puts [format "power: %.2f mW" [expr {$total_w * 1e3}]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# sheet resistances, in ohms a square and ohms a cut
# The layers' values are the platform's per-micron values times each layer's minimum width. M8 and M9 have none
# there, and take M7's.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# drop on each rail
file mkdir $flow::out/reports
set worst {}
foreach net {VDD VSS} {
    set file $flow::out/reports/$stage.ir_$net.csv
    analyze_power_grid -net $net -voltage_file $file
    set channel [open $file]
    gets $channel heading
    if {$heading ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir_place.tcl: unknown heading in $file: $heading"
    }
    set drop -1.0
    set place {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "ir_place.tcl: unread line in $file: $line"
        }
        set volts [lindex $fields 5]
        set pin_drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$pin_drop > $drop} {
            set drop $pin_drop
            set place [lrange $fields 0 4]
        }
    }
    close $channel
    if {$drop < 0.0} {
        error "ir_place.tcl: no instance pin in $file"
    }
    puts [format "worst %s drop %.2f mV at %s" $net [expr {$drop * 1e3}] $place]
    lappend worst $net [expr {100.0 * $drop / $supply}]
}

# verdict
set failed [expr {[llength $open_pins] > 0}]
foreach {net pct} $worst {
    set passed [expr {$pct <= $limit_pct}]
    puts [format "%s static drop on %s: %.2f%% (at most %.1f%%)" [expr {$passed ? "PASS" : "FAIL"}] $net $pct $limit_pct]
    if {!$passed} {
        set failed 1
    }
}
exit $failed
