source flow/setup.tcl
source flow/lib.tcl

flow::load_stage scan
set block [ord::get_db_block]

buffer_ports

# pass-through stages, found from the ports through their buffers
proc stage_flops {pattern side} {
    set flops {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$side eq "input"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        lappend flops $inst
                    } elseif {[flow::is_buffer $inst]} {
                        lappend nets [[flow::signal_output $inst] getNet]
                    }
                }
            } else {
                lassign [flow::driver_of $net] kind iterm
                if {$kind ne "pin"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend flops $inst
                } elseif {[flow::is_buffer $inst]} {
                    lappend nets [[lindex [flow::signal_inputs $inst] 0] getNet]
                }
            }
        }
    }
    return $flops
}

# the first stage is held near the west edge and the second near the east edge, in the south band, so the bus
# crosses the block once, on the full cycle between the two.
set core [$block getCoreArea]
set reach [flow::dbu $passthru_reach]
set band_top [expr {[$core yMin] + [flow::dbu $south_band]}]
foreach {name pattern side left right} [list \
        passthru_first pt_in_* input [$core xMin] [expr {[$core xMin] + $reach}] \
        passthru_second pt_out_* output [expr {[$core xMax] - $reach}] [$core xMax]] {
    set flops [stage_flops $pattern $side]
    if {[llength $flops] != 257} {
        error "global_place.tcl: [llength $flops] flops found behind $pattern, not 257"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [$core yMin] $right $band_top
    foreach inst $flops {
        $region addInst $inst
    }
}

global_placement -timing_driven -density $place_density {*}$global_placement_options

flow::save_stage global
