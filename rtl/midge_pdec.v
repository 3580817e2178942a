module midge_pdec #(
  parameter LIST_SIZE = 6,
  parameter METRIC_WIDTH = 10
) (
  input clk,
  input rst_n,

  input in_valid,
  output in_ready,
  input [47:0] in_llr,
  input [7:0] in_frozen,
  input in_first,
  input [3:0] in_log2n,
  input [7:0] in_payload,
  input [15:0] in_rnti,
  input in_dci,

  output out_valid,
  input out_ready,
  output [31:0] out_data,
  output out_last,

  input apb_pclk,
  input apb_presetn,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,

  input [255:0] pt_in_data,
  input pt_in_valid,
  output [255:0] pt_out_data,
  output pt_out_valid,

  input scan_en,
  input test_mode,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  wire core_rst_n;
  wire apb_rst_n;

  wire config_arrived;
  wire config_enable;

  wire chan_write;
  wire [6:0] chan_address;
  wire [63:0] chan_data;
  wire chan_ren;
  wire [6:0] chan_raddr;
  wire [63:0] chan_rdata;

  wire start;
  wire decode_half;
  wire [3:0] decode_log2n;
  wire [7:0] decode_payload;
  wire [15:0] decode_rnti;
  wire decode_dci;
  wire decode_finished;

  wire tb_wen;
  wire [7:0] tb_waddr;
  wire [31:0] tb_wdata;
  wire done;
  wire [8*METRIC_WIDTH-1:0] final_metric;
  wire [7:0] final_active;

  wire queue_valid;
  wire queue_decode;
  wire [16:0] queue_info;
  wire queue_pop;
  wire queue_free;

  wire result_valid;
  wire [139:0] result_payload;
  wire result_crc_fail;
  wire [2:0] result_slot;
  wire result_dci;
  wire [3:0] result_log2n;
  wire [7:0] result_payload_bits;
  wire result_taken;

  wire count_decoded;
  wire count_crc_fail;
  wire count_early_stop;
  wire count_header_error;
  wire count_stray;

  // resets
  pdec_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  pdec_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_n_pin(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // input framing and channel buffer
  pdec_in_buf u_in_buf (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_llr(in_llr),
    .in_frozen(in_frozen),
    .in_first(in_first),
    .in_log2n(in_log2n),
    .in_payload(in_payload),
    .in_rnti(in_rnti),
    .in_dci(in_dci),
    .config_arrived(config_arrived),
    .config_enable(config_enable),
    .chan_write(chan_write),
    .chan_address(chan_address),
    .chan_data(chan_data),
    .start(start),
    .decode_half(decode_half),
    .decode_log2n(decode_log2n),
    .decode_payload(decode_payload),
    .decode_rnti(decode_rnti),
    .decode_dci(decode_dci),
    .decode_finished(decode_finished),
    .queue_valid(queue_valid),
    .queue_decode(queue_decode),
    .queue_info(queue_info),
    .queue_pop(queue_pop),
    .queue_free(queue_free),
    .stray_beat(count_stray)
  );

  pdec_sram_128x64 u_chan_buf (
    .clk(clk),
    .read_enable(chan_ren),
    .read_address(chan_raddr),
    .read_data(chan_rdata),
    .write_enable(chan_write),
    .write_address(chan_address),
    .write_data(chan_data),
    .write_mask({64{1'b1}})
  );

  // decoding
  pdec_engine #(
    .LIST_SIZE(LIST_SIZE),
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_half(decode_half),
    .start_log2n(decode_log2n),
    .idle(),
    .chan_ren(chan_ren),
    .chan_raddr(chan_raddr),
    .chan_rdata(chan_rdata),
    .tb_wen(tb_wen),
    .tb_waddr(tb_waddr),
    .tb_wdata(tb_wdata),
    .done(done),
    .final_metric(final_metric),
    .final_active(final_active),
    .info_count()
  );

  pdec_traceback #(
    .LIST_SIZE(LIST_SIZE),
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_traceback (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tb_wen(tb_wen),
    .tb_waddr(tb_waddr),
    .tb_wdata(tb_wdata),
    .done(done),
    .final_metric(final_metric),
    .final_active(final_active),
    .decode_payload(decode_payload),
    .decode_rnti(decode_rnti),
    .decode_dci(decode_dci),
    .decode_log2n(decode_log2n),
    .result_valid(result_valid),
    .result_payload(result_payload),
    .result_crc_fail(result_crc_fail),
    .result_slot(result_slot),
    .result_dci(result_dci),
    .result_log2n(result_log2n),
    .result_payload_bits(result_payload_bits),
    .result_taken(result_taken),
    .decode_finished(decode_finished)
  );

  // results
  pdec_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .queue_valid(queue_valid),
    .queue_decode(queue_decode),
    .queue_info(queue_info),
    .queue_pop(queue_pop),
    .queue_free(queue_free),
    .result_valid(result_valid),
    .result_payload(result_payload),
    .result_crc_fail(result_crc_fail),
    .result_slot(result_slot),
    .result_dci(result_dci),
    .result_log2n(result_log2n),
    .result_payload_bits(result_payload_bits),
    .result_taken(result_taken),
    .count_decoded(count_decoded),
    .count_crc_fail(count_crc_fail),
    .count_early_stop(count_early_stop),
    .count_header_error(count_header_error)
  );

  // registers
  pdec_apb u_apb (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_n_pin(rst_n),
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .apb_presetn_pin(apb_presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .count_decoded(count_decoded),
    .count_crc_fail(count_crc_fail),
    .count_early_stop(count_early_stop),
    .count_header_error(count_header_error),
    .count_stray(count_stray),
    .config_arrived(config_arrived),
    .config_enable(config_enable)
  );

  // soft-bit pass-through
  pdec_passthru #(
    .WIDTH(257)
  ) u_passthru (
    .clk(clk),
    .in_data({pt_in_valid, pt_in_data}),
    .out_data({pt_out_valid, pt_out_data})
  );

  // chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
