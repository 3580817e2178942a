module match_case (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire nand_ab, or_ab, state_n, low;

  NAND2x1_ASAP7_75t_R g0 (.A(a), .B(b), .Y(nand_ab));
  NOR2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(y));
  INVx1_ASAP7_75t_R g2 (.A(y), .Y(or_ab));
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk), .D(or_ab), .SE(low), .SI(low), .QN(state_n));
  AOI21x1_ASAP7_75t_R g3 (.A1(nand_ab), .A2(c), .B(state_n), .Y(z));
  TIELOx1_ASAP7_75t_R t0 (.L(low));
endmodule
