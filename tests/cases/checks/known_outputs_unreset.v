module midge_pdec (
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

  reg ready;
  reg [5:0] remaining;
  reg [31:0] status;
  reg result;
  reg decoded;
  reg pready;
  reg [1:0] pass_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      remaining <= 6'd0;
      result <= 1'b0;
      decoded <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (in_valid && ready && in_first) begin
        remaining <= (6'd1 << (in_log2n - 4'd3)) - 6'd1;
        status <= {8'h00, in_payload, in_log2n, in_dci, 11'd0};
        result <= in_log2n == 4'd3;
      end else if (in_valid && ready && remaining != 6'd0) begin
        remaining <= remaining - 6'd1;
        result <= remaining == 6'd1;
      end else if (result && out_ready) begin
        result <= 1'b0;
        decoded <= 1'b1;
      end
    end
    pass_valid <= {pass_valid[0], pt_in_valid};
  end

  // pready is written only in an access, so it is unknown until the first one
  always @(posedge apb_pclk) begin
    if (apb_psel)
      pready <= apb_penable && !pready;
  end

  assign in_ready = ready && rst_n;
  assign out_valid = result && rst_n;
  assign out_last = result;
  assign out_data = status;
  assign apb_prdata = {31'd0, decoded};
  assign apb_pready = pready;
  assign apb_pslverr = 1'b0;
  assign pt_out_data = 256'd0;
  assign pt_out_valid = pass_valid[1];
  assign scan_out = 16'd0;

endmodule
