module passthru_case (clk, rst_n, pt_in_data, pt_in_valid, pt_out_data, pt_out_valid, other);
  input clk;
  input rst_n;
  input [1:0] pt_in_data;
  input pt_in_valid;
  output [1:0] pt_out_data;
  output pt_out_valid;
  output other;
  wire d0, a0, b0, c0;
  wire d1, a1, b1, c1;
  wire dv, av, bv;
  wire clock_buffered;

  BUFx4_ASAP7_75t_R c_0 (.A(clk), .Y(clock_buffered));

  // stage 1 also feeds other logic
  BUFx2_ASAP7_75t_R in_0 (.A(pt_in_data[0]), .Y(d0));
  DFFHQNx1_ASAP7_75t_L first_0 (.CLK(clock_buffered), .D(d0), .QN(a0));
  DFFHQNx1_ASAP7_75t_L second_0 (.CLK(clock_buffered), .D(a0), .QN(b0));
  BUFx2_ASAP7_75t_R out_0 (.A(b0), .Y(pt_out_data[0]));
  AND2x2_ASAP7_75t_R shared (.A(a0), .B(rst_n), .Y(other));

  // three stages
  INVx1_ASAP7_75t_R in_1 (.A(pt_in_data[1]), .Y(d1));
  DFFHQNx1_ASAP7_75t_L first_1 (.CLK(clk), .D(d1), .QN(a1));
  DFFHQNx1_ASAP7_75t_L extra_1 (.CLK(clk), .D(a1), .QN(c1));
  DFFHQNx1_ASAP7_75t_L second_1 (.CLK(clk), .D(c1), .QN(b1));
  BUFx2_ASAP7_75t_R out_1 (.A(b1), .Y(pt_out_data[1]));

  // a reset gate before stage 1
  AND2x2_ASAP7_75t_R reset_valid (.A(pt_in_valid), .B(rst_n), .Y(dv));
  DFFHQNx1_ASAP7_75t_L first_valid (.CLK(clk), .D(dv), .QN(av));
  DFFHQNx1_ASAP7_75t_L second_valid (.CLK(clk), .D(av), .QN(pt_out_valid));
endmodule
