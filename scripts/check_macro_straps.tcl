source flow/setup.tcl
source flow/lib.tcl

# a strap of each rail on M7, M8 and M9 over every macro, on a stage's database
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $flow::out/$::env(CHECK_STAGE).def
set missing [flow::macro_straps_missing $macro_cells]
foreach line $missing {
    puts "FAIL $line"
}
if {[llength $missing]} {
    puts "MACRO STRAPS FAILED: [llength $missing] items"
    exit 1
}
puts "MACRO STRAPS PASSED"
