source flow/setup.tcl
source flow/lib.tcl

flow::load_stage floorplan

# every plain flop becomes its scan twin, with SE on scan_en. SI stays open until the chains are stitched.
# The twin has two more pins, which swapMaster refuses, so the flop is made anew under its own name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_swap [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
puts "scan: $swapped flops swapped, [llength $plain] left without a scan twin"
foreach name $plain {
    puts "  $name"
}
global_connect

flow::save_stage scan
