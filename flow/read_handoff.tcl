source flow/setup.tcl
source flow/lib.tcl

set handoff $::env(HANDOFF)
set cell $::env(HANDOFF_CELL)

proc stop {message} {
    puts "read_handoff: $message"
    puts "HANDOFF CHECK ERROR"
    exit 2
}

set failures 0
proc result {item passed text} {
    puts [format "%-4s %-30s %s" [expr {$passed ? "pass" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

# the timer's warnings while a command runs, which it otherwise only prints, and its errors in full
proc warnings_of {script} {
    set failed [catch { with_output_to_variable text { uplevel 1 $script } } message]
    set lines [split $text "\n"]
    if {$failed} {
        set errors [lsearch -all -inline $lines {\[ERROR*}]
        error [expr {[llength $errors] ? [join $errors {; }] : $message}]
    }
    return [lsearch -all -inline $lines {\[WARNING*}]
}

proc head_lines {name count} {
    set channel [open $name]
    set lines {}
    while {[llength $lines] < $count && [gets $channel line] >= 0} {
        lappend lines $line
    }
    close $channel
    return $lines
}

# A Tcl error is a check that could not run, not a mismatch.
try {
    # inputs
    set models {slow fast shift_slow shift_fast}
    set modes {func shift}
    set files [dict create gds $handoff/$cell.gds lef $handoff/$cell.lef netlist $handoff/$cell.v \
        spef $handoff/$cell.spef]
    foreach model $models {
        dict set files $model $handoff/${cell}_$model.lib
    }
    foreach mode $modes {
        dict set files $mode $handoff/${cell}_$mode.sdc
    }
    dict for {kind name} $files {
        if {![file readable $name] || [file size $name] == 0} {
            stop "no $kind file $name"
        }
    }

    # names in the text of the abstract, the parasitics and the constraints
    set faults {}
    set channel [open [dict get $files lef]]
    set text [read $channel]
    close $channel
    foreach keyword {MACRO FOREIGN} {
        set found [lsort -unique [lmap {match name} [regexp -all -inline -line "^\\s*$keyword\\s+(\\S+)" $text] {
            set name
        }]]
        if {$found ne $cell} {
            lappend faults "the LEF's $keyword names [expr {[llength $found] ? [join $found {, }] : {nothing}}]"
        }
    }
    if {![regexp -line "^END\\s+$cell\\s*$" $text]} {
        lappend faults "the LEF has no END $cell"
    }
    unset text
    set design [lsearch -inline -regexp [head_lines [dict get $files spef] 20] {^\*DESIGN\s}]
    if {![regexp {^\*DESIGN\s+"([^"]*)"} $design -> name] || $name ne $cell} {
        lappend faults "the SPEF's header has '$design'"
    }
    foreach mode $modes {
        set channel [open [dict get $files $mode]]
        set found [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*current_design\s+(\S+)} \
            [read $channel]] { set name }]]
        close $channel
        if {$found ne $cell} {
            set found [expr {[llength $found] ? [join $found {, }] : "missing"}]
            lappend faults "the $mode SDC's current_design is $found"
        }
    }
    result names [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] :
        "macro, FOREIGN, SPEF design and current_design of both modes are $cell"}]

    # netlist, linked from the cells' and macros' Liberty alone
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_verilog [dict get $files netlist]
    link_design $cell
    set instances [get_cells -hierarchical *]
    set masters [lsort -unique [lmap instance $instances { get_property $instance ref_name }]]
    set unknown [lmap master $masters { if {[llength [get_lib_cells -quiet */$master]]} continue; set master }]
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    set linked "module $cell links with [llength $instances] cells of [llength $masters] library cells"
    result netlist [expr {![llength $unknown]}] [expr {[llength $unknown] ?
        "[llength $unknown] of its cells in no library ([join [lrange $unknown 0 4] {, }])" :
        "$linked, [dict size $ports] ports"}]

    # constraints of each mode on the linked netlist, each on a fresh link
    # The wire settings that flow::read_constraints sources after the constraints need the technology LEF, which
    # this session does not read.
    set ::rc_script /dev/null
    foreach mode $modes {
        link_design $cell
        set ::sdc_file [dict get $files $mode]
        set message ""
        set warnings [warnings_of {
            if {[catch { flow::read_constraints } message]} {
                set message [lindex [split $message "\n"] 0]
            }
        }]
        set faults [concat [expr {$message eq "" ? {} : [list $message]}] $warnings]
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        if {$clocks ne {apb_pclk clk}} {
            lappend faults "clocks [join $clocks {, }]"
        }
        result sdc_$mode [expr {![llength $faults]}] [expr {[llength $faults] ?
            [join [lrange $faults 0 4] {; }] : "read with every object matched, clocks [join $clocks {, }]"}]
    }

    # parasitics on the linked netlist
    # An open output has no wire, so the file has no net for it: a driver without parasitics must have no load.
    link_design $cell
    set warnings [warnings_of { read_spef [dict get $files spef] }]
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop "no annotation counts in '$text'"
    }
    set loaded {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            stop "no pin $name, which report_parasitic_annotation lists"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1
                || [llength [get_ports -quiet -of_objects $net]])} {
            lappend loaded $name
        }
    }
    set faults $warnings
    if {[llength $loaded]} {
        lappend faults "[llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 2] {, }])"
    }
    if {$partial} {
        lappend faults "$partial drivers with parasitics in part"
    }
    result spef [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] :
        "every loaded driver annotated, $unannotated open outputs without parasitics, no warning"}]

    # each model read by the timer: its library and its one cell named for the hand-off, with the netlist's ports
    foreach model $models {
        set before [lmap library [get_libs *] { get_name $library }]
        read_liberty [dict get $files $model]
        set libraries [lmap library [get_libs *] {
            if {[get_name $library] in $before} continue
            get_name $library
        }]
        set faults {}
        if {$libraries ne "${cell}_$model"} {
            set found [expr {[llength $libraries] ? [join $libraries {, }] : "not read"}]
            lappend faults "library $found, not ${cell}_$model"
        }
        set cells [lsort [lmap item [get_lib_cells -quiet [lindex $libraries 0]/*] { get_name $item }]]
        if {$cells ne $cell} {
            lappend faults "cells [expr {[llength $cells] ? [join $cells {, }] : {none}}], not $cell alone"
        }
        if {$cells eq $cell} {
            set pins [dict create]
            foreach pin [get_lib_pins [lindex $libraries 0]/$cell/*] {
                dict set pins [get_name $pin] [get_property $pin direction]
            }
            set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
            set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
            set turned [lmap name [dict keys $ports] {
                if {![dict exists $pins $name] || [dict get $pins $name] eq [dict get $ports $name]} continue
                set name
            }]
            foreach {kind names} [list "no pin" $missing "no port" $extra "another direction" $turned] {
                if {[llength $names]} {
                    lappend faults "[llength $names] with $kind ([join [lrange $names 0 2] {, }])"
                }
            }
        }
        result liberty_$model [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] :
            "library ${cell}_$model with cell $cell, the netlist's [dict size $ports] ports"}]
    }
} on error {message} {
    stop $message
}

if {$failures} {
    puts "HANDOFF CHECK FAILED: $failures items"
    exit 1
}
puts "HANDOFF CHECK PASSED"
