module fakeram7_256x32 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] memory [0:255];

  // a write cycle reads the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
