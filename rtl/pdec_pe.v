module pdec_pe (
  input [7:0] a,
  input [7:0] b,
  input g_function,
  input partial_sum,
  output [7:0] y
);

  wire a_sign = a[7] ^ (g_function & partial_sum);
  wire b_sign = b[7];
  wire [6:0] a_magnitude = a[6:0];
  wire [6:0] b_magnitude = b[6:0];

  wire b_not_less = b_magnitude >= a_magnitude;
  wire [6:0] minimum = b_not_less ? a_magnitude : b_magnitude;
  wire [7:0] sum = {1'b0, a_magnitude} + {1'b0, b_magnitude};
  wire [6:0] saturated_sum = sum[7] ? 7'd127 : sum[6:0];
  wire [6:0] difference = b_not_less ? b_magnitude - a_magnitude : a_magnitude - b_magnitude;
  wire same_sign = a_sign == b_sign;

  wire [7:0] f_result = {a_sign ^ b_sign, minimum};
  wire [7:0] g_result = same_sign ? {b_sign, saturated_sum} : {b_not_less ? b_sign : a_sign, difference};

  assign y = g_function ? g_result : f_result;

endmodule
