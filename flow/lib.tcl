namespace eval flow {
    variable out $::env(FLOW_OUT)
    variable unmatched {}
}

proc flow::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc flow::dbu {um} {
    return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc flow::read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    set_dont_use $::dont_use_cells
}

# A get_* command that finds nothing is only a warning to the timer, so the names of every call are collected here
# and an empty match stops the stage.
proc flow::read_constraints {} {
    variable unmatched
    set unmatched {}
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::flow::plain_$command
        proc ::$command {args} [format {
            set found [::flow::plain_%1$s {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::flow::unmatched "%1$s $args"
            }
            return $found
        } $command]
    }
    try {
        read_sdc $::sdc_file
    } finally {
        foreach command $commands {
            rename ::$command {}
            rename ::flow::plain_$command ::$command
        }
    }
    if {[llength $unmatched]} {
        error "constraints that match nothing: [join $unmatched {; }]"
    }
    source $::rc_script
}

# the stage stops where an endpoint is untimed or a port has no delay. The asynchronous inputs are left out, since the
# constraints bound them by set_max_delay, and so are inputs that drive nothing (apb_pwdata bits above the first) and
# clock pins held by a tie cell, which only spare flops have.
proc flow::check_constraints {} {
    with_output_to_variable found {
        check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops
    }
    set block [ord::get_db_block]
    set faults {}
    set heading {}
    foreach line [split $found "\n"] {
        if {[string trim $line] eq ""} continue
        set name [string trim $line]
        if {![string match " *" $line]} {
            set heading $name
            continue
        }
        if {$name in $::asynchronous_inputs} continue
        if {[tied_pin $block $name]} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
        lappend faults "$heading $name"
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "the constraints leave [llength $faults] ports, pins or registers untimed"
    }
}

proc flow::tied_pin {block name} {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [file tail $name]]
    if {$iterm eq "NULL"} {
        return 0
    }
    lassign [driver_of [$iterm getNet]] kind driver
    return [expr {$kind eq "pin" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc flow::load_stage {name} {
    variable out
    read_libraries
    read_db $out/$name.odb
    read_constraints
}

# for timing at both corners, each library read for its own corner
proc flow::load_corners {name {corners {slow fast}}} {
    variable out
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    set_dont_use $::dont_use_cells
    read_db $out/$name.odb
    read_constraints
}

proc flow::save_stage {name} {
    variable out
    write_db $out/$name.odb
    write_def $out/$name.def
}

proc flow::find_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc flow::driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc flow::signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc flow::signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc flow::is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [signal_inputs $inst]] == 1}]
}

proc flow::report {name} {
    variable out
    file mkdir $out/reports
    set file $out/reports/$name
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $file.setup.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $file.hold.rpt
    with_output_to_variable summary {
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_design_area
    }
    set channel [open $file.summary.rpt w]
    puts $channel $summary
    close $channel
    puts $summary
}

# the macros that no strap of each rail crosses on M7, M8 and M9
proc flow::macro_straps_missing {masters} {
    set block [ord::get_db_block]
    set missing {}
    foreach inst [concat {*}[lmap master $masters { flow::find_macros $master }]] {
        set box [$inst getBBox]
        foreach net {VDD VSS} {
            foreach layer {M7 M8 M9} {
                set found 0
                foreach swire [[$block findNet $net] getSWires] {
                    foreach sbox [$swire getWires] {
                        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
                        if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] && [$sbox yMin] < [$box yMax]
                                && [$sbox yMax] > [$box yMin]} {
                            set found 1
                            break
                        }
                    }
                    if {$found} break
                }
                if {!$found} {
                    lappend missing "no $net strap on $layer crosses [$inst getName]"
                }
            }
        }
    }
    return $missing
}
