# gatesyn script: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR

lassign $argv file_list sdc out_dir
file mkdir $out_dir
source flow/setup.tcl
set_thread_count 8

# libraries
# corner_libs puts LVT first, so flops and clock buffers are LVT. RVT gives the locked port driver and SLVT the
# late paths. The macros' Liberty comes last, since the first file sets the units.
foreach lib $slow_libs {
    read_liberty $lib
}

set_dont_use $dont_use_cells

# registers
# registers keep their names and count, so that signoff's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# The list names its files from the root of the tree that holds it, so a patched copy of rtl/ reads its own files.
set root [file dirname [file dirname $file_list]]
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources [file join $root $line]
}
close $channel
read_rtl -top midge_pdec {*}$sources
link_design midge_pdec
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/midge_pdec.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
