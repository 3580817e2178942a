source flow/setup.tcl
source flow/lib.tcl

set ::clock_tree_built 1
flow::read_libraries
read_db $::env(FLOW_BASE)/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-M7
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# table
# Each row names an instance, its cell, its new connections as PIN=NET and a purpose. A net written @INSTANCE/PIN is
# the net on that pin before any change, and a net that does not exist yet is created.
set table $::env(ECO_TABLE)
set channel [open $table]
set rows {}
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "metal_eco.tcl: $table:$number has [llength $fields] fields, not 4"
    }
    lassign $fields name cell connections purpose
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco.tcl: $table:$number: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "metal_eco.tcl: $table:$number: $name is a [[$inst getMaster] getName], not a $cell"
    }
    lappend rows [list $number $inst $connections]
}
close $channel

# sources read before any change
proc pin_of {text number} {
    set split [string last / $text]
    set inst [$::block findInst [string range $text 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $text [expr {$split + 1}] end]]}]
    if {$split < 0 || $iterm eq "NULL"} {
        error "metal_eco.tcl: $::table:$number: no pin $text"
    }
    return $iterm
}

set edits {}
foreach row $rows {
    lassign $row number inst connections
    set spare [string match spare_* [$inst getName]]
    foreach connection [split $connections " "] {
        if {![regexp {^([A-Za-z0-9]+)=(.+)$} $connection -> pin source]} {
            error "metal_eco.tcl: $table:$number: '$connection' is not PIN=NET"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal_eco.tcl: $table:$number: [$inst getName] has no pin $pin"
        }
        # a cell of the design only changes where its register takes data or scan data
        if {!$spare && $pin ni {D SI}} {
            error "metal_eco.tcl: $table:$number: [$inst getName] is no spare, and only its D and SI may change"
        }
        if {[string match @* $source]} {
            set net [[pin_of [string range $source 1 end] $number] getNet]
            if {$net eq "NULL"} {
                error "metal_eco.tcl: $table:$number: $source is connected to no net"
            }
            set source [$net getName]
        }
        lappend edits [list $number $iterm $source]
    }
}

# clock pins
# A new register takes a leaf of its own domain's tree, and a core register an ungated one.
proc clock_root {net number} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [flow::driver_of $net]
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        set gate [expr {$driver eq "" ? "NULL" : [[lindex $driver 1] getInst]}]
        if {$gate eq "NULL" || ![flow::is_buffer $gate]} {
            error "metal_eco.tcl: $::table:$number: [$net getName] is no leaf of an ungated clock tree"
        }
        set net [[lindex [flow::signal_inputs $gate] 0] getNet]
    }
    error "metal_eco.tcl: $::table:$number: [$net getName] is too deep for a clock leaf"
}

foreach edit $edits {
    lassign $edit number iterm source
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$block findNet $source]
    if {$net eq "NULL"} {
        error "metal_eco.tcl: $table:$number: no clock net $source"
    }
    puts "eco: [[$iterm getInst] getName] clocked from [clock_root $net $number] by $source"
}

# cells as they stand
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# changes
# Spares, their tie nets and the clock nets may be held from change. The hold is lifted for the edit and put back.
global_route -start_incremental
set touched {}
set held {}
file mkdir $flow::out/reports
set channel [open $flow::out/reports/eco_changes.rpt w]
foreach edit $edits {
    lassign $edit number iterm source
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net [$block findNet $source]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $source]
        puts $channel "net $source created"
    }
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts $channel "[$inst getName] [[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $source"
}
foreach object $held {
    $object setDoNotTouch 1
}

# nothing but connections changed
if {[llength [$block getInsts]] != $cells_before} {
    error "metal_eco.tcl: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
    if {[dict get $places_before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "metal_eco.tcl: [$inst getName] changed its cell or place"
    }
}

# wires of changed nets
set rerouted 0
dict for {name net} $touched {
    puts $channel "rerouted $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
close $channel
puts "eco: [llength $edits] pins connected anew, $rerouted nets to route again"
global_route -end_incremental

check_placement
flow::save_stage connect

# chain order
# A register put into a chain lengthens the chain of the register that shifts into it. Chains are found by walking
# back from each inserted register to its scan_in port.
proc chain_of {inst} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        set net [[$inst findITerm SI] getNet]
        while 1 {
            set driver [flow::driver_of $net]
            if {[lindex $driver 0] eq "port"} {
                if {![regexp {^scan_in\[([0-9]+)\]$} [lindex $driver 1] -> index]} {
                    error "metal_eco.tcl: the chain through [$inst getName] starts at [lindex $driver 1]"
                }
                return $index
            }
            if {$driver eq ""} {
                error "metal_eco.tcl: the chain through [$inst getName] has an undriven link"
            }
            set inst [[lindex $driver 1] getInst]
            if {[$inst findITerm SI] ne "NULL"} break
            set net [[lindex [flow::signal_inputs $inst] 0] getNet]
        }
    }
    error "metal_eco.tcl: no scan_in found before [$inst getName]"
}

set channel [open $::env(FLOW_BASE)/reports/scan_chains.rpt]
set chains {}
foreach line [split [string trim [read $channel]] "\n"] {
    set words [split $line " "]
    dict set chains [lindex $words 1] $words
}
close $channel
foreach edit $edits {
    lassign $edit number iterm source
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SI" || ![string match spare_* [$inst getName]]} continue
    set index [chain_of $inst]
    set line [dict get $chains $index]
    lset line 3 [expr {[lindex $line 3] + 1}]
    dict set chains $index $line
    puts "eco: [$inst getName] joins chain $index"
}
set channel [open $flow::out/reports/scan_chains.rpt w]
dict for {index line} $chains {
    puts $channel [join $line " "]
}
close $channel
