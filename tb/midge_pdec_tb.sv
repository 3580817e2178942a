`timescale 1ns/1ps

module midge_pdec_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [47:0] in_llr = '0;
  logic [7:0] in_frozen = '0;
  logic in_first = 1'b0;
  logic [3:0] in_log2n = '0;
  logic [7:0] in_payload = '0;
  logic [15:0] in_rnti = '0;
  logic in_dci = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [31:0] out_data;
  logic out_last;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [255:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  logic [255:0] pt_out_data;
  logic pt_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  midge_pdec dut (.*);

  `include "midge_pdec_tb_clocks.svh"
  `include "midge_pdec_tb_cases.svh"
  `include "midge_pdec_tb_monitor.svh"
  `include "midge_pdec_tb_drive.svh"
  `include "midge_pdec_tb_apb.svh"
  `include "midge_pdec_tb_runs.svh"

endmodule
