module pdec_pe_array #(
  parameter LIST_SIZE = 8
) (
  input [LIST_SIZE*32-1:0] operand_a,
  input [LIST_SIZE*32-1:0] operand_b,
  input [LIST_SIZE*4-1:0] partial_sums,
  input [LIST_SIZE-1:0] g_function,
  output [LIST_SIZE*32-1:0] result
);

  genvar path;
  genvar unit;

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_path
      for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
        pdec_pe u_pe (
          .a(operand_a[path*32+unit*8 +: 8]),
          .b(operand_b[path*32+unit*8 +: 8]),
          .g_function(g_function[path]),
          .partial_sum(partial_sums[path*4+unit]),
          .y(result[path*32+unit*8 +: 8])
        );
      end
    end
  endgenerate

endmodule
