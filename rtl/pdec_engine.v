module pdec_engine #(
  parameter LIST_SIZE = 8,
  parameter METRIC_WIDTH = 10
) (
  input clk,
  input rst_n,
  input scan_en,

  input start,
  input start_half,
  input [3:0] start_log2n,
  output idle,

  output chan_ren,
  output [6:0] chan_raddr,
  input [63:0] chan_rdata,

  output tb_wen,
  output [7:0] tb_waddr,
  output [31:0] tb_wdata,

  output done,
  output [8*METRIC_WIDTH-1:0] final_metric,
  output [7:0] final_active,
  output [7:0] info_count
);

  wire [3:0] log2n;
  wire bank_read;
  wire [5:0] bank_read_address;
  wire exec_start;
  wire exec_capture_first;
  wire exec_capture_second;
  wire issue_g;
  wire [3:0] issue_source;
  wire [4:0] issue_read_stage;
  wire exec_write_bank;
  wire [5:0] exec_write_address;
  wire exec_write_high;
  wire [3:0] exec_write_register;
  wire exec_pointer_update;
  wire [3:0] exec_pointer_stage;
  wire [3:0] issue_psum_stage;
  wire [5:0] issue_psum_group;
  wire [8:0] exec_psum_clear;
  wire exec_leaf;
  wire issue_leaf_g;
  wire [LIST_SIZE*2-1:0] stage2_partial_sums;
  wire exec_frozen;
  wire exec_prune;
  wire [8:0] exec_leaf_index;
  wire [7:0] exec_info_index;

  wire [LIST_SIZE*LIST_SIZE-1:0] copy_select;
  wire [LIST_SIZE-1:0] decision;
  wire [LIST_SIZE*32-1:0] operand_a;
  wire [LIST_SIZE*32-1:0] operand_b;
  wire [LIST_SIZE*4-1:0] partial_sums;
  wire [LIST_SIZE*32-1:0] result;
  wire [LIST_SIZE-1:0] g_function;
  wire [LIST_SIZE*8-1:0] leaf_f;
  wire [LIST_SIZE*8-1:0] leaf_g0;
  wire [LIST_SIZE*8-1:0] leaf_g1;
  wire [LIST_SIZE-1:0] leaf_partial_sum;

  pdec_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_half(start_half),
    .start_log2n(start_log2n),
    .idle(idle),
    .done(done),
    .info_count(info_count),
    .log2n(log2n),
    .chan_ren(chan_ren),
    .chan_raddr(chan_raddr),
    .chan_frozen(chan_rdata[55:48]),
    .bank_read(bank_read),
    .bank_read_address(bank_read_address),
    .exec_start(exec_start),
    .exec_capture_first(exec_capture_first),
    .exec_capture_second(exec_capture_second),
    .issue_g(issue_g),
    .issue_source(issue_source),
    .issue_read_stage(issue_read_stage),
    .exec_write_bank(exec_write_bank),
    .exec_write_address(exec_write_address),
    .exec_write_high(exec_write_high),
    .exec_write_register(exec_write_register),
    .exec_pointer_update(exec_pointer_update),
    .exec_pointer_stage(exec_pointer_stage),
    .issue_psum_stage(issue_psum_stage),
    .issue_psum_group(issue_psum_group),
    .exec_psum_clear(exec_psum_clear),
    .exec_leaf(exec_leaf),
    .issue_leaf_g(issue_leaf_g),
    .exec_frozen(exec_frozen),
    .exec_prune(exec_prune),
    .exec_leaf_index(exec_leaf_index),
    .exec_info_index(exec_info_index)
  );

  pdec_llr_store #(
    .LIST_SIZE(LIST_SIZE)
  ) u_llr_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_init(exec_start),
    .bank_read(bank_read),
    .bank_read_address(bank_read_address),
    .chan_llr(chan_rdata[47:0]),
    .capture_first(exec_capture_first),
    .capture_second(exec_capture_second),
    .issue_read_stage(issue_read_stage),
    .issue_source(issue_source),
    .issue_g(issue_g),
    .write_bank(exec_write_bank),
    .write_address(exec_write_address),
    .write_high(exec_write_high),
    .write_register(exec_write_register),
    .pointer_update(exec_pointer_update),
    .pointer_stage(exec_pointer_stage),
    .prune(exec_prune),
    .copy_select(copy_select),
    .result(result),
    .stage2_partial_sums(stage2_partial_sums),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .g_function(g_function),
    .leaf_f(leaf_f),
    .leaf_g0(leaf_g0),
    .leaf_g1(leaf_g1)
  );

  pdec_psum #(
    .LIST_SIZE(LIST_SIZE)
  ) u_psum (
    .clk(clk),
    .scan_en(scan_en),
    .start_init(exec_start),
    .log2n(log2n),
    .prune(exec_prune),
    .copy_select(copy_select),
    .decision(decision),
    .leaf_index(exec_leaf_index),
    .clear(exec_psum_clear),
    .issue_read_stage(issue_psum_stage),
    .issue_read_group(issue_psum_group),
    .partial_sums(partial_sums),
    .stage2_partial_sums(stage2_partial_sums),
    .leaf_partial_sum(leaf_partial_sum)
  );

  pdec_pe_array #(
    .LIST_SIZE(LIST_SIZE)
  ) u_pe_array (
    .operand_a(operand_a),
    .operand_b(operand_b),
    .partial_sums(partial_sums),
    .g_function(g_function),
    .result(result)
  );

  pdec_sorter #(
    .LIST_SIZE(LIST_SIZE),
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_sorter (
    .clk(clk),
    .rst_n(rst_n),
    .start_init(exec_start),
    .leaf(exec_leaf),
    .frozen(exec_frozen),
    .prune(exec_prune),
    .info_index(exec_info_index),
    .issue_leaf_g(issue_leaf_g),
    .leaf_f(leaf_f),
    .leaf_g0(leaf_g0),
    .leaf_g1(leaf_g1),
    .leaf_partial_sum(leaf_partial_sum),
    .copy_select(copy_select),
    .decision(decision),
    .tb_wen(tb_wen),
    .tb_waddr(tb_waddr),
    .tb_wdata(tb_wdata),
    .final_metric(final_metric),
    .final_active(final_active)
  );

endmodule
