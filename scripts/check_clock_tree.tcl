proc verdict {passed text} {
    puts "clock tree: [expr {$passed ? {PASS} : {FAIL}}] $text"
    exit [expr {$passed ? 0 : 1}]
}

proc stop {text} {
    puts "clock tree: FAIL cannot run: $text"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

if {[catch {
    set database [setting CLOCK_DB]
    set skew_limit [setting CLOCK_SKEW_MAX_PS]
    set latency_limit [setting CLOCK_LATENCY_MAX_PS]
    set clock_name [setting CLOCK_NAME clk]
    set corner [setting CLOCK_CORNER slow]
    set spef [setting CLOCK_SPEF none]
    foreach limit [list $skew_limit $latency_limit] {
        if {![string is double -strict $limit]} {
            stop "limit '$limit' is not a number"
        }
    }
    if {![file readable $database]} {
        stop "no file $database"
    }
    if {$spef ne "none" && ![file readable $spef]} {
        stop "no file $spef"
    }

    # libraries and design
    source flow/setup.tcl
    set sdc [setting CLOCK_SDC $sdc_file]
    switch -- $corner {
        slow { set libs $slow_libs }
        fast { set libs $fast_libs }
        default { stop "unknown corner $corner" }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    if {[file extension $database] eq ".odb"} {
        read_db $database
    } else {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_def $database
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $rc_script
    if {$spef eq "none"} {
        estimate_parasitics -placement
        set parasitics "placement parasitics"
    } else {
        read_spef $spef
        set parasitics "parasitics of $spef"
    }

    # clock pins of clk
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        stop "the constraints define no clock $clock_name"
    }
    set port [[ord::get_db_block] findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stop "no port $clock_name"
    }
    set port_loads [llength [[$port getNet] getITerms]]
    if {$port_loads > 64} {
        stop "the $clock_name port drives $port_loads pins directly, so the database has no clock tree"
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] flop
    }
    # Macro clock pins without timing checks on them (the write clocks) are not registers to the timer.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            foreach pin_clock [get_property $pin clocks] {
                if {[get_full_name $pin_clock] eq $clock_name} {
                    dict set sinks [get_full_name $pin] macro
                }
            }
        }
    }
    if {![dict size $sinks]} {
        stop "no clock pin of $clock_name"
    }

    # arrivals
    set earliest {}
    set latest {}
    set counts [dict create flop 0 macro 0]
    set macro_range {}
    dict for {name kind} $sinks {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            stop "no arrival at $name"
        }
        dict incr counts $kind
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$kind eq "macro"} {
            lappend macro_range $arrival
        }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set latency [lindex $latest 0]
    puts "earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
    puts "latest [format %.1f [lindex $latest 0]] ps at [lindex $latest 1]"
    if {[llength $macro_range]} {
        set macro_range [lsort -real $macro_range]
        puts "macro clock pins from [format %.1f [lindex $macro_range 0]] to [format %.1f [lindex $macro_range end]] ps"
    }
} message]} {
    stop "$message"
}

set template "%s skew %.1f ps (limit %s), insertion delay %.1f to %.1f ps (limit %s)"
append template " over %d flop and %d macro clock pins, %s corner, %s"
set figures [format $template $clock_name $skew $skew_limit [lindex $earliest 0] $latency $latency_limit \
    [dict get $counts flop] [dict get $counts macro] $corner $parasitics]
verdict [expr {$skew <= $skew_limit && $latency <= $latency_limit}] $figures
