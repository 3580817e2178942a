source flow/setup.tcl
source flow/lib.tcl

# instance power for the static drop estimate (flow/ir_place.tcl)
# The sign-off command reads the drop at the workload's power. Before routing, each cell's power is its Liberty's at
# TT with one toggle in ten cycles, which shares the logic's power out among the cells, and the logic is then scaled
# to the workload's logic power of the level's last sign-off run. Each macro takes its own Liberty power and the
# specification's assumed power on top, as sign-off does.
set stage place
if {[info exists ::env(IR_STAGE)]} {
    set stage $::env(IR_STAGE)
}
set typical_libs [corner_libs TT]
flow::load_corners $stage typical
estimate_parasitics -placement
set_power_activity -global -activity 0.1 -duty 0.5
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# the workload's logic power, less the macros', of the derivative's second sign-off run (72.98 less 62.89 mW), unless
# the level's settings give their own
if {![info exists ir_logic_power_mw]} {
    set ir_logic_power_mw 10.09
}

# macro power assumed by the specification, in W
if {![info exists macro_power_w]} {
    set macro_power_w [dict create fakeregfile_64x64 0.002 fakeregfile_128x64 0.003 fakeram7_256x32 0.0015]
}

set logic_w 0.0
set macro_w 0.0
set powers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} continue
    set power [lindex [sta::instance_power $sta_inst $scene] 3]
    if {[dict exists $macro_power_w $master]} {
        set power [expr {$power + [dict get $macro_power_w $master]}]
        set macro_w [expr {$macro_w + $power}]
        lappend powers [$inst getName] $power 1
    } elseif {$power > 0.0} {
        set logic_w [expr {$logic_w + $power}]
        lappend powers [$inst getName] $power 0
    }
}
if {$logic_w <= 0.0 || $macro_w <= 0.0} {
    error "ir_power.tcl: no power for the logic or the macros"
}

set scale [expr {$ir_logic_power_mw * 1e-3 / $logic_w}]
file mkdir $flow::out/reports
set channel [open $flow::out/reports/$stage.ir_power.txt w]
foreach {name power is_macro} $powers {
    puts $channel [format "%s %.6e" $name [expr {$is_macro ? $power : $power * $scale}]]
}
close $channel
puts [format "power: logic %.2f mW (Liberty's %.2f mW scaled by %.3f), macros %.2f mW, total %.2f mW" \
    $ir_logic_power_mw [expr {$logic_w * 1e3}] $scale [expr {$macro_w * 1e3}] [expr {$ir_logic_power_mw + $macro_w * 1e3}]]
