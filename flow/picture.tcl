source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# the cells and macros show under M1 to M4 alone
if {![info exists ::env(PICTURE_NETS)]} {
    set options {}
    foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
        lappend options -display_option [list "Layers/$layer" false]
    }
    save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
} else {
    # An ECO's nets over the placed cells, with every other wire hidden: the nets that it made in the first highlight
    # colour, those that it routed again in the second. Highlights need the GUI, which runs offscreen.
    foreach control {Signal Power Ground Clock Reset Scan Analog} {
        gui::set_display_controls "Nets/$control" visible false
    }
    set channel [open $::env(PICTURE_NETS)]
    set report [read $channel]
    close $channel
    set created [regexp -all -inline -line {^net (\S+) created$} $report]
    set created [lmap {line name} $created { set name }]
    foreach {line name} [regexp -all -inline -line {^rerouted (\S+)$} $report] {
        gui::highlight_net $name [expr {$name in $created ? 0 : 1}]
    }
    # cells that a functional ECO added, in the third colour
    foreach {line name} [regexp -all -inline -line {^cell (\S+) \S+ added$} $report] {
        gui::highlight_inst $name 2
    }
    set die [[ord::get_db_block] getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -resolution $resolution $::env(PICTURE_PNG)
}
