module pdec_counter (
  input clk,
  input rst_n,
  input step,
  output [31:0] value,
  output settling
);

  // the upper half takes its carry a cycle late to keep the adder short, and value is stale while settling is high
  reg [15:0] low;
  reg [15:0] high;
  reg carry;

  always @(posedge clk) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
    end else begin
      low <= low + {15'd0, step};
      carry <= step & (low == 16'hFFFF);
      high <= high + {15'd0, carry};
    end
  end

  assign value = {high, low};
  assign settling = carry;

endmodule
