# times are in ps and loads in fF, as in the ASAP7 Liberty files.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "midge_pdec.sdc: unknown mode '$mode'"
}

# clocks
# The faster grade sets CORE_PERIOD to 1000. The port budgets below stay as they are at either period.
if {$mode eq "func"} {
    set core_period 1250
    if {[info exists ::CORE_PERIOD]} {
        set core_period $::CORE_PERIOD
    } elseif {[info exists ::env(CORE_PERIOD)]} {
        set core_period $::env(CORE_PERIOD)
    }
} else {
    set core_period 10000
}
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# mode
if {$mode eq "func"} {
    set test_value 0
} else {
    set test_value 1
}
# scan_en and test_mode are held at 0 in func. In shift both are 1, so the flops take SI and both resets come
# from their pins.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pt_out_data[*] pt_out_valid}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

set llr_inputs [get_ports {in_valid in_llr[*] in_frozen[*] in_first in_log2n[*] in_payload[*] in_rnti[*] in_dci}]
set llr_outputs [get_ports in_ready]
set result_inputs [get_ports out_ready]
set result_outputs [get_ports {out_valid out_data[*] out_last}]
set passthru_inputs [get_ports {pt_in_data[*] pt_in_valid}]
set passthru_outputs [get_ports {pt_out_data[*] pt_out_valid}]
# chain 0 is the APB clock's chain, the others the core clock's
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set apb_scan_input [get_ports {scan_in[0]}]
set apb_scan_output [get_ports {scan_out[0]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# core clock interfaces
if {$mode eq "func"} {
    set llr_budget 500
    set result_budget 625
    set passthru_budget 650
} else {
    set llr_budget 5000
    set result_budget 5000
    set passthru_budget 5000
}
set scan_budget [expr {$core_period / 2}]
set_input_delay {*}$core_edge -max $llr_budget $llr_inputs
set_input_delay {*}$core_edge -min 0 $llr_inputs
set_output_delay {*}$core_edge -max $llr_budget $llr_outputs
set_output_delay {*}$core_edge -min 0 $llr_outputs
set_input_delay {*}$core_edge -max $result_budget $result_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_output_delay {*}$core_edge -max $result_budget $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_input_delay {*}$core_edge -max $passthru_budget $passthru_inputs
set_input_delay {*}$core_edge -min 0 $passthru_inputs
set_output_delay {*}$core_edge -max $passthru_budget $passthru_outputs
set_output_delay {*}$core_edge -min 0 $passthru_outputs
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# apb interface
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_input_delay {*}$apb_edge -max [expr {$apb_period / 2}] $apb_scan_input
set_input_delay {*}$apb_edge -min 0 $apb_scan_input
set_output_delay {*}$apb_edge -max [expr {$apb_period / 2}] $apb_scan_output
set_output_delay {*}$apb_edge -min 0 $apb_scan_output

# asynchronous resets
# rst_n is asserted asynchronously and released through two-flop synchronizers, so it is bounded to one core
# period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asserted asynchronously and released through two-flop synchronizers, so it is bounded to one
# APB period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $apb_period
set_false_path -hold -from [get_ports apb_presetn]

# clock domain crossings
# clk and apb_pclk are asynchronous. Every crossing ends in a two-flop synchronizer or is held stable under a
# synchronized handshake, so its delay is bounded to one core period and its hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# the same bound holds from apb_pclk to clk.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
