source flow/setup.tcl
source flow/lib.tcl

# static IR drop of the placed grid, before routing
# The sign-off command judges the drop on the routed block alone. This reads the placed database at TT with every
# data net toggling once in ten cycles, and the macros at the specification's assumed power, fed over the M9 straps
# that are the block's supply pins, as a parent would feed them.
set stage place
if {[info exists ::env(IR_STAGE)]} {
    set stage $::env(IR_STAGE)
}
set limit_pct 2.0
set typical_libs [corner_libs TT]
flow::load_corners $stage typical
estimate_parasitics -placement
set_power_activity -global -activity 0.1 -duty 0.5
set block [ord::get_db_block]

# macro power, in W
foreach {master power} {fakeregfile_64x64 0.002 fakeregfile_128x64 0.003 fakeram7_256x32 0.0015} {
    foreach inst [flow::find_macros $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $power -corner typical
    }
}

# The platform gives M8 and M9 no resistance, and the drop analysis stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# sources every 5 um along each supply pin on M9
set supply 0.7
set step [flow::dbu 5.0]
file mkdir $flow::out/reports
set worst {}
foreach net {VDD VSS} {
    set file $flow::out/reports/$stage.ir_sources_$net.txt
    set channel [open $file w]
    set count 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                set x [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
                for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {incr y $step} {
                    puts $channel [format "%.3f, %.3f, 1.6, %.3f" $x [flow::um $y] [expr {$net eq "VDD" ? $supply : 0.0}]]
                    incr count
                }
            }
        }
    }
    close $channel
    if {$count == 0} {
        error "ir_place.tcl: $net has no pin on M9"
    }
    with_output_to_variable text {
        analyze_power_grid -net $net -corner typical -vsrc $file -voltage_file $flow::out/reports/$stage.ir_$net.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text -> drop]} {
        error "ir_place.tcl: no worst drop for $net in the analysis report"
    }
    lappend worst $net [expr {100.0 * $drop / $supply}]
}

# verdict
set failed 0
foreach {net pct} $worst {
    set passed [expr {$pct <= $limit_pct}]
    puts [format "%s static drop on %s: %.2f%% (at most %.1f%%)" [expr {$passed ? "PASS" : "FAIL"}] $net $pct $limit_pct]
    if {!$passed} {
        set failed 1
    }
}
exit $failed
