source flow/setup.tcl
source flow/lib.tcl

flow::read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
flow::read_constraints
flow::check_constraints
set block [ord::get_db_block]

# netlist area, scan flops in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_swap [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
    }
    set cell_area [expr {$cell_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
}

# floorplan of the base revision
# Outline, rows, tracks, pins, macros, keep-outs and the power grid are read from the base's floorplan, never
# computed again. The reader takes the wiring and pins of the supply nets only where the nets already exist, and it
# skips cells that the netlist lacks, with a warning each, so the tap cells are made at their base places after it.
set base_def $::env(FLOW_BASE)/floorplan.def
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}

# The base's cells and nets are left out of the copy that is read: its netlist differs from this one, and the reader
# stops at a net that names a cell of the base alone. Only the macros keep their lines among the components.
set channel [open $base_def]
set text [read $channel]
close $channel
set macro_masters [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
}]
set floorplan_def $flow::out/base_floorplan.def
set channel [open $floorplan_def w]
set section ""
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^COMPONENTS } $line]} {
        set section components
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        puts $channel "COMPONENTS [llength $kept] ;"
        foreach component $kept {
            puts $channel $component
        }
        puts $channel $line
        set section ""
        continue
    }
    if {[regexp {^NETS } $line]} {
        set section nets
        continue
    }
    if {[regexp {^END NETS} $line]} {
        set section ""
        continue
    }
    if {$section eq "components"} {
        if {[regexp {^\s*- \S+ (\S+) } $line -> master] && $master in $macro_masters} {
            lappend kept $line
        }
        continue
    }
    if {$section eq "nets"} continue
    puts $channel $line
}
close $channel
if {[llength $kept] != [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]} {
    error "floorplan_from_base.tcl: the base places [llength $kept] macros, the netlist has others"
}
suppress_message ODB 248
read_def -floorplan_initialize $floorplan_def
unsuppress_message ODB 248

# tap cells
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set statuses {FIXED FIRM PLACED PLACED COVER COVER}
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps 0
foreach {-> name source status x y orientation} [regexp -all -line -inline \
        "^\\s*- (\\S+) $tap_cell (?:\\+ SOURCE (\\S+) )?\\+ (FIXED|PLACED|COVER) \\( (-?\\d+) (-?\\d+) \\) (\\S+) ;" $text] {
    set inst [odb::dbInst_create $block $tap_master $name]
    if {$source ne ""} {
        $inst setSourceType $source
    }
    $inst setOrient [dict get $orientations $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus [dict get $statuses $status]
    incr taps
}
unset text
puts "floorplan: $taps tap cells from the base"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# A level whose settings name a grid of its own builds it in place of the base's. The grid script must give the
# supply pins the base's shapes.
if {$grid_script ne "flow/grid.tcl"} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bpin [[$block findBTerm $name] getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    source $grid_script
    puts "floorplan: grid of $grid_script in place of the base's"
}

# what the base must have given
set faults {}
if {$taps == 0} {
    lappend faults "no tap cells"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend faults "macro [$inst getName] has no place in the base"
    }
}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend faults "pin [$bterm getName] has no place in the base"
    }
}
foreach name {VDD VSS} {
    if {![llength [[$block findNet $name] getSWires]]} {
        lappend faults "no $name grid"
    }
}
if {[llength $faults]} {
    error "floorplan_from_base.tcl: [join $faults {; }]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "floorplan_from_base.tcl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# utilization of the outline
set die [$block getDieArea]
set core_box [$block getCoreArea]
set core_area [expr {[flow::um [$core_box dx]] * [flow::um [$core_box dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
file mkdir $flow::out/reports
set channel [open $flow::out/reports/outline.rpt w]
puts $channel [format "die_width %.3f\ndie_height %.3f" [flow::um [$die dx]] [flow::um [$die dy]]]
puts $channel [format "core_width %.3f\ncore_height %.3f" [flow::um [$core_box dx]] [flow::um [$core_box dy]]]
puts $channel [format "cell_area %.3f\nmacro_area %.3f\nnetlist_utilization %.4f" $cell_area $macro_area $utilization]
close $channel
puts [format "outline of the base: die %.3f x %.3f um, core %.3f x %.3f um, netlist utilization %.2f%%" \
    [flow::um [$die dx]] [flow::um [$die dy]] [flow::um [$core_box dx]] [flow::um [$core_box dy]] [expr {100 * $utilization}]]
if {$utilization > $netlist_utilization_max} {
    error [format "netlist utilization %.2f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $netlist_utilization_max}]]
}

flow::save_stage floorplan
