source flow/setup.tcl
source flow/lib.tcl

# one corner a session: setup paths at the slow corner, hold paths at the fast one, buffers at the typical one
set corner $::env(REPORT_CORNER)
if {$corner ni {slow fast typical}} {
    error "report.tcl: REPORT_CORNER is '$corner', not slow, fast or typical"
}
set typical_libs [corner_libs TT]

# the routed block with its parasitics, or with REPORT_STAGE=place the placed one, on ideal clocks and wires estimated
# from placement
set stage final
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
if {$stage ni {final place}} {
    error "report.tcl: REPORT_STAGE is '$stage', not final or place"
}
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
flow::load_corners $stage $corner
if {$stage eq "final"} {
    read_spef $flow::out/final.spef
    set parasitics "parasitics of $flow::out/final.spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate of the wires, ideal clocks"
}
set block [ord::get_db_block]
file mkdir $flow::out/reports

# path classes
# The leaf cycle loads the sorter's comparisons, penalized metrics, leaf signs and renormalization floor, and the
# prune cycle starts from them. The leaf LLR words are formed a cycle ahead of the leaf.
set prune_starts {u_engine.u_sorter.precedes* u_engine.u_sorter.penalized* u_engine.u_sorter.leaf_sign*
    u_engine.u_sorter.floor*}
set leaf_ends [concat $prune_starts {u_engine.u_sorter.metric* u_engine.u_sorter.active*
    u_engine.u_llr_store.g_stage*.leaf_*}]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pin_inst {pin} {
    if {[get_property $pin is_port]} {
        return NULL
    }
    return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
        return crossing
    }
    set start_inst [pin_inst $start]
    set end_inst [pin_inst $end]
    if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
        return port
    }
    if {[[$start_inst getMaster] isBlock]} {
        return "memory read"
    }
    if {[[$end_inst getMaster] isBlock]} {
        return "memory write"
    }
    if {[get_property $end lib_pin_name] eq "SI"} {
        return scan
    }
    # the prune's own metric update, and its copy into the partial sums, stage pointers and LLR stages
    if {[matches [$start_inst getName] $::prune_starts]} {
        return [expr {[string match u_engine.u_sorter.* [$end_inst getName]] ? "prune" : "prune copy"}]
    }
    if {[matches [$end_inst getName] $::prune_starts]} {
        return "sorter compare"
    }
    if {[matches [$end_inst getName] $::leaf_ends]} {
        return leaf
    }
    return register
}

# clock arrival at the register that launches or captures a path, the late one for a setup launch and a hold
# capture
proc clock_arrival {pin edge} {
    set inst [pin_inst $pin]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set clock_pin [get_pins -quiet [$iterm getName]]
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
            return [get_property $clock_pin arrival_${edge}_rise]
        }
    }
    return ""
}

# stages of a path, each a cell with the wire ahead of it, the largest first. A register's first stage starts at
# its clock pin.
proc largest_stages {path launch count} {
    set stages {}
    set previous $launch
    set points [get_property $path points]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set output [expr {[get_property $pin direction] eq "output"}]
        if {$previous ne "" && ($output || $point eq [lindex $points end])} {
            set inst [pin_inst $pin]
            if {$inst eq "NULL"} {
                set what "[get_full_name $pin] (port)"
            } else {
                set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
                set fanout [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                set what [format "%s (%s, fanout %d)" [get_full_name $pin] [[$inst getMaster] getName] $fanout]
            }
            lappend stages [list [expr {$arrival - $previous}] $what]
        }
        if {$previous eq "" || $output} {
            set previous $arrival
        }
    }
    return [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]]
}

# cells and delay of a path by threshold voltage, from the flavour at the end of each cell's name
proc vt_breakdown {path} {
    set count [dict create L 0 R 0 SL 0]
    set delay [dict create L 0.0 R 0.0 SL 0.0]
    set points [get_property $path points]
    set previous [get_property [lindex $points 0] arrival]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] ne "output"} continue
        set inst [pin_inst $pin]
        if {$inst ne "NULL" && [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr count $flavour
            if {$previous ne ""} {
                dict set delay $flavour [expr {[dict get $delay $flavour] + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    return [join [lmap flavour {SL L R} {
        format "%s %d cells %.1f ps" [dict get {SL SLVT L LVT R RVT} $flavour] [dict get $count $flavour] [dict get $delay $flavour]
    }] ", "]
}

# worst paths
proc report_paths {check} {
    if {$check eq "setup"} {
        lassign {max max min} delay launch_edge capture_edge
    } else {
        lassign {min min max} delay launch_edge capture_edge
    }
    set found [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set paths [lrange [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]] 0 4]
    if {[llength $paths] < 5} {
        error "report.tcl: only [llength $paths] $check paths found"
    }

    set file $flow::out/reports/$::stage.${check}_paths.rpt
    set channel [open $file w]
    puts $channel "Worst $check paths, func mode, $::corner corner, $::parasitics (times in ps)"
    set rank 0
    foreach item $paths {
        lassign $item slack path
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch [clock_arrival $start $launch_edge]
        set capture [clock_arrival $end $capture_edge]
        set skew [expr {$launch ne "" && $capture ne "" && $::stage eq "final" ? [format %.1f [expr {$capture - $launch}]] : "-"}]
        puts $channel ""
        puts $channel [format "%d. %s, slack %.1f, clock skew %s (capture less launch)" [incr rank] \
            [path_class $path] $slack $skew]
        puts $channel "   from [get_full_name $start]"
        puts $channel "   to   [get_full_name $end]"
        foreach stage [largest_stages $path $launch 3] {
            lassign $stage stage_delay what
            puts $channel [format "   %7.1f  %s" $stage_delay $what]
        }
    }

    # worst path of each class among the worst endpoints
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
        set class [path_class $path]
        set slack [get_property $path slack]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $channel ""
    puts $channel "Worst path of each class among the 3000 worst endpoints"
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack start end
        puts $channel [format "   %-14s %7.1f  %s to %s" $class $slack $start $end]
    }

    with_output_to_variable text {
        report_checks -path_delay $delay -to [get_property [lindex $paths 0 1] endpoint] \
            -fields {slew capacitance fanout} -digits 1
    }
    puts $channel ""
    puts $channel "Worst path in full"
    puts $channel $text

    set classes {prune "prune copy"}
    if {[info exists ::env(REPORT_CLASSES)] && $::env(REPORT_CLASSES) eq "all"} {
        set classes [lsort [dict keys $worst]]
    }
    foreach class $classes {
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] slack start end
        with_output_to_variable text {
            report_checks -path_delay $delay -from $start -to $end -fields {slew capacitance fanout} -digits 1
        }
        puts $channel ""
        puts $channel "Worst $class path in full"
        puts $channel $text
        set path [lindex [find_timing_paths -path_delay $delay -from $start -to $end] 0]
        puts $channel "   $class, by threshold voltage: [vt_breakdown $path]"
    }
    close $channel
    puts "report: $file"
}

# inserted buffers
# Hold buffers and the repair's buffers are told apart by name. Each is classed by the ends of the buffer chain that
# it sits in: the source behind it and the cell pins in front of it.
proc chain_source {inst} {
    set net [[lindex [flow::signal_inputs $inst] 0] getNet]
    while {1} {
        set driver [flow::driver_of $net]
        if {![llength $driver]} {
            return {}
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $driver
        }
        set cell [$object getInst]
        if {![flow::is_buffer $cell]} {
            return $driver
        }
        set net [[lindex [flow::signal_inputs $cell] 0] getNet]
    }
}

proc chain_loads {inst} {
    set loads {}
    set pending [list [[flow::signal_output $inst] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[flow::is_buffer $cell]} {
                lappend pending [[flow::signal_output $cell] getNet]
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

proc buffer_class {inst} {
    lassign [chain_source $inst] kind source
    if {$kind eq "port"} {
        if {$source in {scan_en test_mode}} {
            return "scan_en and test_mode trees"
        }
        if {[string match pt_in_* $source]} {
            return "pass-through inputs"
        }
        if {[string match scan_in* $source]} {
            return "scan inputs"
        }
    }
    set scan 1
    set macro 0
    foreach load [chain_loads $inst] {
        lassign $load kind object
        if {$kind eq "port"} {
            if {![string match scan_out* $object]} {
                set scan 0
            }
            continue
        }
        set master [[$object getInst] getMaster]
        if {[$master isBlock]} {
            set macro 1
        }
        if {![$master isSequential] || [[$object getMTerm] getName] ne "SI"} {
            set scan 0
        }
    }
    if {$macro} {
        return "macro pins"
    }
    if {$scan} {
        return "scan inputs"
    }
    return "functional paths"
}

# port margins
# Each group's inputs are timed to the registers and its outputs from them, with the budgets of the constraints as
# they stand. scan_en is held by case analysis and adds no path to its group, and test_mode, held alike, is left out.
proc port_group {name} {
    foreach {pattern group} {clk {} apb_pclk {} rst_n resets apb_presetn resets in_* in_* out_* out_* pt_* pt_*
            apb_* apb_* scan_* scan_*} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return {}
}

proc report_port_margins {check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set members [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set group [port_group [$bterm getName]]
        if {$group eq "" || [$bterm getSigType] in {POWER GROUND}} continue
        dict lappend members "$group [string tolower [$bterm getIoType]]" [$bterm getName]
    }

    set file $flow::out/reports/$::stage.port_${check}.rpt
    set channel [open $file w]
    puts $channel "Worst $check slack of the port paths, func mode, $::corner corner, $::parasitics (times in ps)"
    puts $channel ""
    set row "%-8s %-7s %6s %8s  %s"
    puts $channel [format $row group paths ports slack "worst port"]
    foreach group {in_* out_* pt_* apb_* scan_* resets} {
        foreach direction {input output} {
            if {![dict exists $members "$group $direction"]} continue
            set names [dict get $members "$group $direction"]
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set found [find_timing_paths $side [get_ports $names] -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            set worst {}
            foreach path $found {
                set slack [get_property $path slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set point [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
                    set worst [list $slack [get_full_name $point]]
                }
            }
            set paths [expr {$direction eq "input" ? "in" : "out"}]
            if {[llength $worst]} {
                puts $channel [format $row $group $paths [llength $names] [format %.1f [lindex $worst 0]] \
                    [lindex $worst 1]]
            } else {
                puts $channel [format $row $group $paths [llength $names] - "no $check check"]
            }
        }
    }
    close $channel
    puts "report: $file"
}

switch $corner {
    slow {
        report_paths setup
        report_port_margins setup
    }
    fast {
        report_paths hold
        report_port_margins hold
    }
    typical {
        # Power is the timer's own estimate with every data net toggling once in ten cycles, since the block's
        # workload activity belongs to sign-off. Propagated from the inputs, the timer's default activity reached
        # about half a toggle a cycle in the adders and comparators. The scan_en and test_mode trees are held at 0
        # in func, so they count their leakage alone.
        set_power_activity -global -activity 0.1 -duty 0.5
        set total_power 0.0
        set total_area 0.0
        set figures [dict create]
        set kinds [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$inst getName]
            set output_clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set output_clock 1
                }
            }
            if {[$master isBlock]} {
                set cell_kind macros
            } elseif {[$master isFiller]} {
                set cell_kind fill
            } elseif {[$master getType] eq "CORE_WELLTAP"} {
                set cell_kind "tap cells"
            } elseif {[string match ICG* [$master getName]]} {
                set cell_kind "clock gates"
            } elseif {[$master isSequential]} {
                set cell_kind flops
            } elseif {$output_clock} {
                set cell_kind "clock tree"
            } elseif {[string match hold* $name]} {
                set cell_kind "hold buffers"
            } elseif {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire)[0-9]} $name]} {
                set cell_kind "repair buffers"
            } else {
                set cell_kind logic
            }
            set area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
            set slvt [string match *_SL [$master getName]]
            foreach {field value} [list count 1 area $area slvt $slvt] {
                set sum [expr {[dict exists $kinds $cell_kind $field] ? [dict get $kinds $cell_kind $field] : 0}]
                dict set kinds $cell_kind $field [expr {$sum + $value}]
            }
            if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
            set area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
            set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]]
            set total_area [expr {$total_area + $area}]
            set total_power [expr {$total_power + [lindex $power 3]}]
            set name [$inst getName]
            if {[string match hold* $name]} {
                set kind hold
            } elseif {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire)[0-9]} $name]} {
                set kind repair
            } else {
                continue
            }
            if {![flow::is_buffer $inst]} continue
            set class [buffer_class $inst]
            set power [lindex $power [expr {$class eq "scan_en and test_mode trees" ? 2 : 3}]]
            foreach {field value} [list count 1 area $area power $power] {
                set key [list $class $kind $field]
                set sum [expr {[dict exists $figures {*}$key] ? [dict get $figures {*}$key] : 0}]
                dict set figures {*}$key [expr {$sum + $value}]
            }
        }
        if {$total_power <= 0} {
            error "report.tcl: the timer gives no power"
        }

        set file $flow::out/reports/final.buffers.rpt
        set channel [open $file w]
        puts $channel [format "Hold and repair buffers by position, typical corner, %.1f um2 of cells and macros,\
            %.2f mW (estimate, data nets toggling once in ten cycles)" $total_area [expr {$total_power * 1e3}]]
        puts $channel ""
        set row "%-28s %-7s %7s %10s %8s %10s %8s"
        puts $channel [format $row class kind count "area um2" "area %" "power uW" "power %"]
        foreach class {"scan inputs" "pass-through inputs" "macro pins" "functional paths"
                "scan_en and test_mode trees"} {
            foreach kind {hold repair} {
                lassign {0 0 0} count area power
                if {[dict exists $figures $class $kind]} {
                    dict with figures $class $kind {}
                }
                puts $channel [format $row $class $kind $count [format %.1f $area] \
                    [format %.2f [expr {100 * $area / $total_area}]] [format %.1f [expr {$power * 1e6}]] \
                    [format %.2f [expr {100 * $power / $total_power}]]]
            }
        }
        puts $channel ""
        puts $channel "Cells by kind"
        set row "%-16s %7s %10s %7s"
        puts $channel [format $row kind count "area um2" SLVT]
        lassign {0 0 0} all_count all_area all_slvt
        foreach cell_kind {logic flops "clock gates" "clock tree" "hold buffers" "repair buffers" "tap cells" fill macros} {
            lassign {0 0 0} count area slvt
            if {[dict exists $kinds $cell_kind]} {
                dict with kinds $cell_kind {}
            }
            puts $channel [format $row $cell_kind $count [format %.1f $area] $slvt]
            if {$cell_kind ni {macros fill}} {
                set all_count [expr {$all_count + $count}]
                set all_area [expr {$all_area + $area}]
                set all_slvt [expr {$all_slvt + $slvt}]
            }
        }
        puts $channel [format $row "placed cells" $all_count [format %.1f $all_area] $all_slvt]
        puts $channel ""
        puts $channel "In func mode the power of each class follows:"
        puts $channel "  scan inputs: the register output that the scan path branches from, which toggles with the data"
        puts $channel "  pass-through inputs: the soft-bit bus, whose activity comes from outside the block"
        puts $channel "  macro pins: the write data, write mask and addresses of the macros"
        puts $channel "  functional paths: the logic that they repair"
        puts $channel "  scan_en and test_mode trees: leakage alone, since both ports are held at 0"
        close $channel
        puts "report: $file"
    }
}
