module fakeregfile_64x64 (
  input rclk,
  input ren_in,
  input [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // a read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

endmodule
