module scan_case (clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire q0, q1, q2, q3, q4, q5, q6;
  wire spare_c0_tie_lo;
  wire d1, d4, si3, gated_clk, low;

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  INVx1_ASAP7_75t_R i0 (.A(q0), .Y(d1));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L spare_c0_SDFHx1_0 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q6));
  SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q6), .QN(q2));
  TIELOx1_ASAP7_75t_L spare_c0_TIELOx1_0 (.L(spare_c0_tie_lo));
  SDFHx1_ASAP7_75t_L spare_c0_SDFHx1_1 (.CLK(spare_c0_tie_lo), .D(spare_c0_tie_lo), .SE(spare_c0_tie_lo), .SI(spare_c0_tie_lo), .QN());
  BUFx2_ASAP7_75t_R b0 (.A(q2), .Y(scan_out[0]));

  INVx1_ASAP7_75t_R i1 (.A(scan_in[1]), .Y(si3));
  BUFx4_ASAP7_75t_R c0 (.A(clk), .Y(gated_clk));
  SDFHx1_ASAP7_75t_L f3 (.CLK(gated_clk), .D(q2), .SE(scan_en), .SI(si3), .QN(q3));
  NAND2xp5_ASAP7_75t_R g0 (.A(q3), .B(q0), .Y(d4));
  SDFHx1_ASAP7_75t_L f4 (.CLK(gated_clk), .D(d4), .SE(scan_en), .SI(q3), .QN(q4));
  HB1xp67_ASAP7_75t_R h0 (.A(q4), .Y(q5));
  SDFHx1_ASAP7_75t_L f5 (.CLK(gated_clk), .D(q4), .SE(scan_en), .SI(q5), .QN(data_out));
  BUFx2_ASAP7_75t_R b1 (.A(data_out), .Y(scan_out[1]));
  TIELOx1_ASAP7_75t_R t0 (.L(low));
endmodule
