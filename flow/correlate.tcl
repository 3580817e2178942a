# Correlation of the hand-off timing models with the routed block: one session for each set-up, mode and corner.
#   block    the block alone with its own constraints, as sign-off times it
#   netlist  the routed netlist and its parasitics as the instance u_block of a generated parent
#   model    the level's timing model as the same instance of the same parent
# The parent creates each clock at its own port, with no tree of its own, so that the clock reaches the block's pin
# at 0, and propagates it, so that the block's tree counts: its buffers in the netlist, the model's arcs in the model.
# Each port delay of the block's constraints counts from the clock's arrival at a reference register of the block,
# so the parent's port delay, which counts from the clock at the block's pin, is the block's plus that arrival at this
# corner: late for a maximum input delay, early for a minimum one, and the other way round for output delays.
# The block session writes the constraints of its mode as the timer read them. The netlist session measures the
# arrivals in the parent, and the model session takes them from it.
source flow/setup.tcl
source flow/lib.tcl

set setup $::env(CORRELATE_SETUP)
set corner $::env(CORRELATE_CORNER)
set mode $::env(SIGNOFF_MODE)
if {$setup ni {block netlist model} || $corner ni {slow fast} || $mode ni {func shift}} {
    error "correlate.tcl: set-up '$setup', corner '$corner' or mode '$mode' unknown"
}
set work $flow::out/correlate
set tag ${mode}_$corner
set clocks {clk apb_pclk}
# a model of each mode and corner; the func models keep the names of the first release
set model_name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set model $flow::out/views/$model_name.lib
# another model, such as the bad input of the check's own test, under a label of its own
set label $setup
if {[info exists ::env(CORRELATE_MODEL)] && $setup eq "model"} {
    set model $::env(CORRELATE_MODEL)
    set label $::env(CORRELATE_LABEL)
}
# Parents that the check does not use, kept to show what they get wrong or what the model holds:
#   ideal      the clocks are not propagated, so the block's tree counts for nothing in the netlist, and the timer
#              puts the model's clock tree path at its clock pin
#   spef_path  the netlist is linked with its hierarchy and the block's parasitics read under the instance's path,
#              which leaves each port net's network unjoined to the parent's port that drives it
#   nominal    the parent sets no derates, which shows which of the model's arcs hold the block's own
set variant ""
set suffix ""
if {[info exists ::env(CORRELATE_VARIANT)]} {
    set variant $::env(CORRELATE_VARIANT)
    if {$variant ni {ideal spef_path nominal} || ($variant eq "spef_path" && $setup ne "netlist")} {
        error "correlate.tcl: variant '$variant' unknown for the $setup set-up"
    }
    set suffix _$variant
    append label $suffix
}
# setup paths at the slow corner, hold paths at the fast one
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

# port groups of each mode: name, ports, direction
set groups(func) {
    in {in_valid in_llr[*] in_frozen[*] in_first in_log2n[*] in_payload[*] in_rnti[*] in_dci} input
    in_ready in_ready output
    out_ready out_ready input
    out {out_valid out_data[*] out_last} output
    pt_in {pt_in_data[*] pt_in_valid} input
    pt_out {pt_out_data[*] pt_out_valid} output
    apb_in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} input
    apb_out {apb_prdata[*] apb_pready apb_pslverr} output
}
set groups(shift) {
    scan_in {scan_in[*]} input
    scan_out {scan_out[*]} output
}

proc read_text {name} {
    if {![file readable $name]} {
        error "correlate.tcl: $name is missing"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# the early and late arrival of a clock's rising edge at a pin, from the timer's report
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "correlate.tcl: no rising arrival of $clock at [get_full_name $pin] in '$text'"
    }
    return [list $early $late]
}

# The block's constraints as the timer read them, split for the parent: the port delays, each with its clock, bound,
# ports and reference register, and the rest, less the drivers of the clock ports and, for the model, the derates
# of the macros, whose paths are inside its arcs.
proc split_constraints {text} {
    global setup clocks
    set rest {}
    set delays {}
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
        if {[regexp {^set_(input|output)_delay } $line]} {
            if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
                    $line -> direction value clock bound reference ports]} {
                error "correlate.tcl: unparsed port delay '$line'"
            }
            lappend delays [list $direction $value $clock $bound $reference $ports]
            continue
        }
        if {[regexp {^set_driving_cell .*\[get_ports \{(\w+)\}\]$} $line -> port] && $port in $clocks} continue
        if {$setup eq "model" && [regexp {^set_timing_derate .*get_lib_cells} $line]} continue
        if {$::variant eq "ideal" && [string match "set_propagated_clock *" $line]} continue
        if {$::variant eq "nominal" && [string match "set_timing_derate *" $line]} continue
        lappend rest $line
    }
    return [list [join $rest "\n"] $delays]
}

# the port delays against the clock at the block's pin
proc parent_delays {delays insertion} {
    set lines {}
    foreach record $delays {
        lassign $record direction value clock bound reference ports
        lassign [dict get $insertion $clock] early late
        if {$direction eq "input"} {
            set moved [expr {$value + ($bound eq "max" ? $late : $early)}]
        } else {
            set moved [expr {$value - ($bound eq "max" ? $early : $late)}]
        }
        lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
            $direction $moved $clock $bound $ports]
    }
    return [join $lines "\n"]
}

proc read_parent_constraints {name} {
    set ::sdc_file $name
    flow::read_constraints
}

proc worst_path {ports direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $::path_delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    set worst {}
    foreach path $paths {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set ::clock_tree_built 1
file mkdir $work
define_corners $corner
foreach lib [set ::${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_lef $::tech_lef
foreach lef $::cell_lefs {
    read_lef $lef
}
if {$setup eq "block"} {
    # the parasitics before the constraints, so that the reference registers are chosen on them
    read_db $flow::out/final.odb
    read_spef $flow::out/final.spef
    flow::read_constraints
    write_sdc $work/${tag}_block.sdc
} else {
    lassign [split_constraints [read_text $work/${tag}_block.sdc]] rest delays
    if {$setup eq "model"} {
        read_lef $flow::out/views/$top.lef
        read_liberty -corner $corner [file normalize $model]
    } else {
        read_verilog $flow::out/final.v
    }
    read_verilog $work/parent.v
    if {$variant eq "spef_path"} {
        link_design -hier parent
        read_spef -path u_block $flow::out/final.spef
    } else {
        link_design parent
        if {$setup eq "netlist"} {
            read_spef $work/parent.spef
        }
    }
    write_text $work/${tag}_${label}_clocks.sdc "$rest\n"
    read_parent_constraints $work/${tag}_${label}_clocks.sdc
    # the netlist measures each clock's arrival at its reference register, early and late, and the model takes it
    if {$setup eq "netlist"} {
        set insertion {}
        set lines {}
        foreach record $delays {
            lassign $record direction value clock bound reference
            if {[dict exists $insertion $clock]} continue
            set pin [get_pins u_block/$reference]
            if {[llength $pin] != 1} {
                error "correlate.tcl: no single reference register u_block/$reference"
            }
            lassign [rise_arrival $pin $clock] early late
            dict set insertion $clock [list $early $late]
            lappend lines [format "%s %.4f %.4f %s" $clock $early $late $reference]
        }
        write_text $work/${tag}_insertion$suffix.txt "[join $lines "\n"]\n"
    } else {
        set insertion {}
        foreach line [split [string trim [read_text $work/${tag}_insertion$suffix.txt]] "\n"] {
            if {[llength $line] != 4 || [lindex $line 0] ni $clocks} {
                error "correlate.tcl: unparsed insertion line '$line'"
            }
            dict set insertion [lindex $line 0] [lrange $line 1 2]
        }
    }
    foreach record $delays {
        if {![dict exists $insertion [lindex $record 2]]} {
            error "correlate.tcl: no insertion of [lindex $record 2]"
        }
    }
    write_text $work/${tag}_${label}_ports.sdc "[parent_delays $delays $insertion]\n"
    read_parent_constraints $work/${tag}_${label}_ports.sdc
}

# the worst path of each group, with its expansion
set lines {}
set times {}
set report $work/${tag}_${label}_paths.rpt
write_text $report ""
foreach {group patterns direction} $groups($mode) {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "correlate.tcl: group $group has no ports"
    }
    set path [worst_path $ports $direction]
    if {![llength $path]} {
        lappend lines "$group $direction $path_delay none"
        continue
    }
    lappend lines [format "%s %s %s %.2f %s %s" $group $direction $path_delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    # what the block leaves to the parent, against the clock edge at the block's pin: an input's required time
    # there, an output's arrival there
    lappend times [format "%s %s %s %.2f %.2f" $group $direction $path_delay [get_property $path arrival] \
        [get_property $path required]]
    with_output_to_variable text {
        report_checks [expr {$direction eq "input" ? "-from" : "-to"}] [get_property $path \
            [expr {$direction eq "input" ? "startpoint" : "endpoint"}]] -path_delay $path_delay \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 2
    }
    set channel [open $report a]
    puts $channel "group $group, $direction, $label, $mode, $corner\n$text"
    close $channel
}
write_text $work/${tag}_${label}.txt "[join $lines "\n"]\n"
write_text $work/${tag}_${label}_times.txt "[join $times "\n"]\n"
puts [join $lines "\n"]
