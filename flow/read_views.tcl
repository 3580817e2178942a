source flow/setup.tcl
source flow/lib.tcl

set views $flow::out/views
set readback $flow::out/readback
set tolerance 0.0005

proc stop {message} {
    puts "read_views: $message"
    puts "VIEW CHECK ERROR"
    exit 2
}

set failures 0
proc result {item passed text} {
    puts [format "%-4s %-30s %s" [expr {$passed ? "pass" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc same_box {first second} {
    foreach a $first b $second {
        if {abs($a - $b) > $::tolerance} {
            return 0
        }
    }
    return 1
}

proc has_shape {shapes layer box} {
    foreach shape $shapes {
        if {[lindex $shape 0] eq $layer && [same_box [lindex $shape 1] $box]} {
            return 1
        }
    }
    return 0
}

proc box_text {box} {
    return "([join [lmap value $box { format %.3f $value }] { }])"
}

proc orient {orientation x y} {
    switch $orientation {
        N { return [list $x $y] }
        S { return [list [expr {-$x}] [expr {-$y}]] }
        W { return [list [expr {-$y}] $x] }
        E { return [list $y [expr {-$x}]] }
        FN { return [list [expr {-$x}] $y] }
        FS { return [list $x [expr {-$y}]] }
        FW { return [list $y $x] }
        FE { return [list [expr {-$y}] [expr {-$x}]] }
    }
    stop "unknown orientation $orientation"
}

proc def_pin {statement scale} {
    set words [regsub -all {[()]} $statement { }]
    set name [lindex $words 1]
    set shapes {}
    set placed {}
    set direction ""
    set use SIGNAL
    for {set index 2} {$index < [llength $words]} {incr index} {
        switch -- [lindex $words $index] {
            DIRECTION { set direction [lindex $words [incr index]] }
            USE { set use [lindex $words [incr index]] }
            LAYER {
                lassign [lrange $words $index+1 $index+5] layer x1 y1 x2 y2
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
                incr index 5
            }
            FIXED - PLACED - COVER {
                lassign [lrange $words $index+1 $index+3] x y orientation
                set placed [list $x $y $orientation]
                incr index 3
            }
        }
    }
    if {![llength $placed]} {
        return [list $name $direction $use {}]
    }
    lassign $placed x y orientation
    set boxes {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        lassign [orient $orientation $x1 $y1] ax ay
        lassign [orient $orientation $x2 $y2] bx by
        lappend boxes [list $layer [list [expr {($x + min($ax, $bx)) * $scale}] [expr {($y + min($ay, $by)) * $scale}] \
            [expr {($x + max($ax, $bx)) * $scale}] [expr {($y + max($ay, $by)) * $scale}]]]
    }
    return [list $name $direction $use $boxes]
}

proc port_group {name} {
    foreach {pattern group} {in_* in_* out_* out_* pt_* pt_* apb_pclk clocks clk clocks apb_presetn resets rst_n resets
            apb_* apb_* scan_* scan_* test_mode scan_*} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

proc worst {ports side delay corner} {
    set paths [find_timing_paths -$side $ports -path_delay $delay -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_property $path arrival]]
}

# A Tcl error is a check that could not run, not a mismatch.
try {
    # inputs
    set files [dict create netlist $flow::out/final.v def $flow::out/final.def gds $flow::out/final.gds \
        lef $views/$top.lef slow $views/${top}_slow.lib fast $views/${top}_fast.lib sdc $views/constraints_func.sdc]
    dict for {kind name} $files {
        if {![file readable $name]} {
            stop "no $kind file $name"
        }
    }
    file mkdir $readback

    # netlist ports
    set text [read_file [dict get $files netlist]]
    if {![regexp "(^|\n)\\s*module\\s+$top\\M" $text]} {
        stop "[dict get $files netlist] has no module $top"
    }
    set ports [dict create]
    set buses [dict create]
    foreach {match direction range high low names} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $text] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$range eq ""} {
                dict set ports $name $direction
                continue
            }
            dict set buses $name [list $direction $high $low]
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    if {![dict size $ports]} {
        stop "no port declarations in [dict get $files netlist]"
    }

    # an input that no cell pin names drives nothing and has no arcs
    set loaded [dict create]
    foreach {match net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} $text] {
        dict set loaded $net 1
    }
    unset text

    # routed DEF: outline, pins and supply straps
    set def_pins [dict create]
    set straps [dict create]
    set die {}
    set section ""
    set statement ""
    set channel [open [dict get $files def]]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set scale [expr {1.0 / $units}]
        } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
            set die [lmap value [list $x1 $y1 $x2 $y2] { expr {$value * $scale} }]
        } elseif {[regexp {^(PINS|SPECIALNETS) } $line -> section]} {
            continue
        } elseif {$line eq "END PINS"} {
            set section ""
        } elseif {$line eq "END SPECIALNETS"} {
            break
        } elseif {$section eq "PINS"} {
            append statement " " $line
            if {[string match "*;" $line]} {
                lassign [def_pin $statement $scale] name direction use boxes
                dict set def_pins $name [list $direction $use $boxes]
                set statement ""
            }
        } elseif {$section eq "SPECIALNETS"} {
            if {[regexp {^- (\S+)} $line -> net]} continue
            if {[regexp {(?:ROUTED|NEW) M9 (\d+) .*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)} $line -> width x1 y1 x2 y2]
                    && $width > 0} {
                if {$x2 eq "*"} { set x2 $x1 }
                if {$y2 eq "*"} { set y2 $y1 }
                set half [expr {$width / 2}]
                if {$x1 == $x2} {
                    set box [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
                } else {
                    set box [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
                }
                dict lappend straps $net [lmap value $box { expr {$value * $scale} }]
            }
        }
    }
    close $channel
    if {![llength $die] || ![dict size $def_pins]} {
        stop "[dict get $files def] has no DIEAREA or no PINS"
    }
    lassign $die die_x die_y

    # LEF abstract, read in a session of its own with the technology LEF
    read_lef $tech_lef
    read_lef [dict get $files lef]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        stop "[dict get $files lef] has no macro $top"
    }
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend boxes [list [[$shape getTechLayer] getName] [lmap value [list [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]] { flow::um $value }]]
            }
        }
        dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $boxes]
    }

    set size [list [flow::um [$master getWidth]] [flow::um [$master getHeight]]]
    set outline [list [expr {[lindex $die 2] - $die_x}] [expr {[lindex $die 3] - $die_y}]]
    result lef_outline [same_box $size $outline] "[join $size { x }] um against the DIEAREA's [join $outline { x }] um"

    # LEF pins against the netlist's ports and the DEF's pins, in the DEF's frame
    set faults {}
    dict for {name direction} $ports {
        if {![dict exists $lef_pins $name]} {
            lappend faults "$name has no pin"
            continue
        }
        lassign [dict get $lef_pins $name] io_type signal_type boxes
        if {$io_type ne [string toupper $direction]} {
            lappend faults "$name is $io_type, the netlist's $direction"
        }
        if {![dict exists $def_pins $name]} {
            lappend faults "$name is not a pin of the DEF"
            continue
        }
        set wanted [lmap item [lindex [dict get $def_pins $name] 2] {
            lassign $item layer box
            list $layer [list [expr {[lindex $box 0] - $die_x}] [expr {[lindex $box 1] - $die_y}] \
                [expr {[lindex $box 2] - $die_x}] [expr {[lindex $box 3] - $die_y}]]
        }]
        set matched [expr {[llength $boxes] == [llength $wanted]}]
        foreach item $wanted {
            if {![has_shape $boxes {*}$item]} {
                set matched 0
            }
        }
        if {!$matched} {
            lappend faults "$name is [join [lmap item $boxes { format {%s %s} [lindex $item 0] [box_text [lindex $item 1]] }] {, }]\
                in the LEF and [join [lmap item $wanted { format {%s %s} [lindex $item 0] [box_text [lindex $item 1]] }] {, }] in the DEF"
        }
    }
    set extra [lmap name [dict keys $lef_pins] {
        if {[dict exists $ports $name] || [lindex [dict get $lef_pins $name] 1] in {POWER GROUND}} continue
        set name
    }]
    foreach name $extra {
        lappend faults "$name is a pin but no port"
    }
    result lef_pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] :
        "[dict size $ports] ports, each a pin of the same direction, layer and shape as in the DEF"}]

    # supply pins: the M9 straps of the grid
    set faults {}
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $lef_pins $net]} {
            lappend faults "no pin $net"
            continue
        }
        lassign [dict get $lef_pins $net] io_type signal_type boxes
        if {$signal_type ne $use} {
            lappend faults "$net is $signal_type"
        }
        set layers [lsort -unique [lmap item $boxes { lindex $item 0 }]]
        if {$layers ne "M9"} {
            lappend faults "$net has shapes on $layers"
        }
        set wanted [lmap box [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
            list [expr {[lindex $box 0] - $die_x}] [expr {[lindex $box 1] - $die_y}] \
                [expr {[lindex $box 2] - $die_x}] [expr {[lindex $box 3] - $die_y}]
        }]
        set found [lsort -real -index 0 [lmap item $boxes { lindex $item 1 }]]
        set wanted [lsort -real -index 0 $wanted]
        if {[llength $found] != [llength $wanted]} {
            lappend faults "$net has [llength $found] shapes and [llength $wanted] M9 straps"
            continue
        }
        foreach box $found strap $wanted {
            if {![same_box $box $strap]} {
                lappend faults "$net shape [box_text $box] is no strap, next strap [box_text $strap]"
                break
            }
        }
        dict set supply_counts $net [llength $found]
    }
    result lef_supply [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] :
        "VDD and VSS are their [dict get $supply_counts VDD] and [dict get $supply_counts VSS] M9 straps"}]

    # Liberty: each corner's model read by the timer, with the clock that the constraints give each port. First match
    # wins. scan_en and test_mode are held by case analysis and the scan outputs are 0 in func, so they have no arcs.
    # A reset is bounded by a maximum delay alone, so it has setup arcs, also from the other clock where it is
    # synchronized into that domain, and no hold arc.
    set expected {
        clk clock clk
        apb_pclk clock apb_pclk
        rst_n reset clk
        apb_presetn reset apb_pclk
        scan_en held {}
        test_mode held {}
        scan_out* held {}
        {scan_in\[0\]} data apb_pclk
        apb_* data apb_pclk
        * data clk
    }

    set groups {clocks resets in_* out_* pt_* apb_* scan_*}

    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $files $corner]
    }

    set row "%-8s %-6s %6s %6s %6s %8s %6s %6s"
    foreach corner {slow fast} {
        set library ${top}_$corner
        set cell [get_lib_cells -quiet $library/$top]
        if {![llength $cell]} {
            result liberty_$corner 0 "[dict get $files $corner] has no cell $top in a library $library"
            continue
        }
        set cell [lindex $cell 0]
        set arcs [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [[$arc_set from] name]]
        }

        set faults {}
        set counts [dict create]
        dict for {name direction} $ports {
            set port [$cell find_liberty_port $name]
            if {$port eq "NULL"} {
                lappend faults "$name has no pin"
                continue
            }
            if {[get_property $port direction] ne $direction} {
                lappend faults "$name is [get_property $port direction], the netlist's $direction"
            }
            foreach {pattern kind clock} $expected {
                if {[string match $pattern $name]} break
            }
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            set group [port_group $name]
            dict incr counts "$group $direction ports"
            set kinds {}
            foreach arc $found {
                lassign $arc role from
                set role_kinds {setup setup hold hold "Reg Clk to Q" output width clock period clock
                    "min clock tree path" clock "max clock tree path" clock}
                lappend kinds [expr {[dict exists $role_kinds $role] ? [dict get $role_kinds $role] : "other"}]
                if {$kind eq "data" && $from ne $clock && $role ni {width period}} {
                    lappend faults "$name has a $role arc from $from, not $clock"
                }
            }
            foreach role [lsort -unique $kinds] {
                dict incr counts "$group $direction $role"
            }
            set roles [lsort -unique [lmap arc $found { lindex $arc 0 }]]
            set clocks [lsort -unique [lmap arc $found { lindex $arc 1 }]]
            switch $kind {
                clock {
                    if {"width" ni $roles} {
                        lappend faults "$name has no pulse width arc"
                    }
                }
                reset {
                    if {$clock ni $clocks || "setup" ni $roles} {
                        lappend faults "$name has no setup arc from $clock"
                    }
                    if {"hold" in $roles} {
                        lappend faults "$name has a hold arc, though its hold is not checked"
                    }
                }
                held {
                    if {[llength $found]} {
                        lappend faults "$name has arcs, though it is constant in func"
                    }
                }
                data {
                    if {$direction eq "input" && ![dict exists $loaded $name]} {
                        dict incr counts "$group $direction unloaded"
                    } elseif {$direction eq "input" && ("setup" ni $roles || "hold" ni $roles)} {
                        lappend faults "$name has [expr {[llength $roles] ? [join $roles {, }] : {no}}] arcs, not setup and hold"
                    } elseif {$direction eq "output" && "Reg Clk to Q" ni $roles} {
                        lappend faults "$name has no clock-to-output arc"
                    }
                }
            }
        }
        result liberty_$corner [expr {![llength $faults]}] [expr {[llength $faults] ?
            "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" :
            "[dict size $ports] ports with the arcs of their clocks, in $library"}]

        puts "Ports with each kind of arc in $library"
        puts [format $row group dir ports setup hold output clock unloaded]
        foreach group $groups {
            foreach direction {input output} {
                set values [lmap field {ports setup hold output clock unloaded} {
                    set key "$group $direction $field"
                    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
                }]
                if {[lindex $values 0] == 0} continue
                puts [format $row $group $direction {*}$values]
            }
        }
    }

    # the model as a cell of a parent, with the block's budgets
    # The derates are removed, since the model's arcs already hold the block's own.
    set wrapper $readback/wrapper.v
    set channel [open $wrapper w]
    puts $channel "// generated by flow/read_views.tcl"
    set names [lsort -unique [lmap name [dict keys $ports] { regsub {\[\d+\]$} $name {} }]]
    puts $channel "module ${top}_parent ([join $names {, }]);"
    foreach name $names {
        if {[dict exists $buses $name]} {
            lassign [dict get $buses $name] direction high low
            puts $channel "    $direction \[$high:$low\] $name;"
        } else {
            puts $channel "    [dict get $ports $name] $name;"
        }
    }
    puts $channel "    $top block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design ${top}_parent
    read_sdc [dict get $files sdc]
    unset_timing_derate

    puts ""
    puts "Parent with the model, ideal clocks at the block's pins (ps)"
    set row "%-8s %-6s %14s %14s %14s %14s"
    puts [format $row group dir "setup SS" "setup FF" "hold SS" "hold FF"]
    set faults {}
    foreach group {in_* out_* pt_* apb_* scan_* resets} {
        foreach direction {input output} {
            set selected [lmap name [dict keys $ports] {
                if {[port_group $name] ne $group || [dict get $ports $name] ne $direction} continue
                set name
            }]
            if {![llength $selected]} continue
            set objects [get_ports $selected]
            set side [expr {$direction eq "input" ? "from" : "to"}]
            set figures [dict create]
            foreach corner {slow fast} {
                dict set figures setup $corner [worst $objects $side max $corner]
                dict set figures hold $corner [worst $objects $side min $corner]
            }
            puts [format $row $group $direction {*}[lmap {check corner} {setup slow setup fast hold slow hold fast} {
                set figure [dict get $figures $check $corner]
                expr {[llength $figure] ? [format %.1f [lindex $figure 0]] : "-"}
            }]]

            # At SS an input needs more setup, and an output's clock-to-output is longer, than at FF. A reset's
            # bound ignores the clock's latency, which grows at SS, so it is left out.
            lassign [dict get $figures setup slow] slow_slack slow_arrival
            lassign [dict get $figures setup fast] fast_slack fast_arrival
            if {$group eq "resets" || $slow_slack eq "" || $fast_slack eq ""} continue
            if {$direction eq "input" && $slow_slack >= $fast_slack} {
                lappend faults [format "%s inputs have %.1f ps of setup slack at SS and %.1f at FF" $group $slow_slack \
                    $fast_slack]
            }
            if {$direction eq "output" && $slow_arrival <= $fast_arrival} {
                lappend faults [format "%s outputs arrive at %.1f ps at SS and %.1f at FF" $group $slow_arrival \
                    $fast_arrival]
            }
        }
    }
    result liberty_slow_over_fast [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] :
        "every group's setup requirement and clock-to-output are longer at SS than at FF"}]

    # GDS: top cell, outline and pin labels
    set lines [split [exec $::env(PYTHON_EXE) scripts/gds_pins.py [dict get $files gds] --tech $klayout_tech] "\n"]
    set gds_top ""
    set bbox {}
    set labels [dict create]
    set gds_pins {}
    foreach line $lines {
        switch [lindex $line 0] {
            top { set gds_top [lrange $line 1 end] }
            bbox { set bbox [lrange $line 1 4] }
            label { dict lappend labels [lindex $line 2] [list [lindex $line 1] [lindex $line 3] [lindex $line 4]] }
            pin { lappend gds_pins [list [lindex $line 1] [lrange $line 2 5]] }
        }
    }
    result gds_top [expr {$gds_top eq $top}] "top cell [expr {$gds_top eq {} ? {missing} : $gds_top}]"
    result gds_outline [expr {[llength $bbox] && [same_box $bbox $die]}] \
        "bounding box [expr {[llength $bbox] ? [box_text $bbox] : {missing}}] against the DIEAREA [box_text $die]"

    set faults {}
    foreach name [concat [dict keys $ports] {VDD VSS}] {
        if {![dict exists $labels $name]} {
            lappend faults "$name has no label"
            continue
        }
        set inside 0
        foreach label [dict get $labels $name] {
            lassign $label layer x y
            foreach item [lindex [dict get $def_pins $name] 2] {
                lassign $item pin_layer box
                if {$layer eq $pin_layer && $x >= [lindex $box 0] - $tolerance && $x <= [lindex $box 2] + $tolerance
                        && $y >= [lindex $box 1] - $tolerance && $y <= [lindex $box 3] + $tolerance} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            lappend faults "$name is labelled at [join [dict get $labels $name] {, }], on none of its pin shapes"
        }
    }
    result gds_labels [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] :
        "[expr {[dict size $ports] + 2}] labels, each on a pin shape of its port in the DEF"}]

    set faults {}
    foreach name [concat [dict keys $ports] {VDD VSS}] {
        foreach item [lindex [dict get $def_pins $name] 2] {
            if {![has_shape $gds_pins {*}$item]} {
                lappend faults "$name has no pin shape [lindex $item 0] [box_text [lindex $item 1]]"
            }
        }
    }
    result gds_pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] :
        "[llength $gds_pins] pin shapes, those of the DEF's pins among them"}]
} on error {message} {
    stop $message
}

if {$failures} {
    puts "VIEW CHECK FAILED: $failures items"
    exit 1
}
puts "VIEW CHECK PASSED"
