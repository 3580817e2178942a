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

    # arrivals by kind of sink
    set arrivals [dict create flop {} macro {}]
    dict for {name kind} $sinks {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            stop "no arrival at $name"
        }
        dict lappend arrivals $kind [list $arrival $name]
    }
    if {![llength [dict get $arrivals flop]]} {
        stop "no flop clock pin of $clock_name"
    }
    set figures [dict create]
    foreach kind {flop macro} {
        set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
        set count [llength $sorted]
        if {!$count} continue
        set sum 0.0
        foreach item $sorted {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        set mean [expr {$sum / $count}]
        dict set figures $kind [list $count $first $last $mean]
        puts [format "%s clock pins: %d, earliest %.1f ps at %s, latest %.1f ps at %s, mean %.1f ps" $kind $count \
            $first $first_pin $last $last_pin $mean]
    }
} message]} {
    stop "$message"
}

lassign [dict get $figures flop] flop_count flop_first flop_last flop_mean
set skew [expr {$flop_last - $flop_first}]
set latency $flop_last
set passed [expr {$skew <= $skew_limit}]
set template "%s skew %.1f ps (limit %s) over %d flop clock pins, insertion delay %.1f to %.1f ps"
set text [format $template $clock_name $skew $skew_limit $flop_count $flop_first $flop_last]

# The macros are clocked early on purpose, so they count towards the insertion delay but not towards the flops' skew.
# Their spread has a separate limit.
if {[dict exists $figures macro]} {
    lassign [dict get $figures macro] macro_count macro_first macro_last macro_mean
    set macro_limit [expr {[info exists ::env(CLOCK_MACRO_SKEW_MAX_PS)] ? $::env(CLOCK_MACRO_SKEW_MAX_PS) : ""}]
    if {![string is double -strict $macro_limit]} {
        stop "CLOCK_MACRO_SKEW_MAX_PS is not set to a number, and $macro_count macro clock pins are on $clock_name"
    }
    set macro_skew [expr {$macro_last - $macro_first}]
    set latency [expr {max($latency, $macro_last)}]
    set passed [expr {$passed && $macro_skew <= $macro_limit}]
    set template "; %d macro clock pins at %.1f to %.1f ps, skew %.1f ps (limit %s)"
    append template ", mean %.1f ps against the flops' %.1f ps"
    append text [format $template $macro_count $macro_first $macro_last $macro_skew $macro_limit $macro_mean $flop_mean]
}
set passed [expr {$passed && $latency <= $latency_limit}]
append text [format "; largest insertion delay %.1f ps (limit %s), %s corner, %s" $latency $latency_limit $corner \
    $parasitics]
verdict $passed $text
