module pdec_passthru #(
  parameter WIDTH = 257
) (
  input clk,
  input [WIDTH-1:0] in_data,
  output [WIDTH-1:0] out_data
);

  // no reset, so the bus keeps its two-cycle delay through a core reset
  reg [WIDTH-1:0] first_stage;
  reg [WIDTH-1:0] second_stage;

  always @(posedge clk) begin
    first_stage <= in_data;
    second_stage <= first_stage;
  end

  assign out_data = second_stage;

endmodule
