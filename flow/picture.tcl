source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells and macros show under M1 to M4 alone
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
