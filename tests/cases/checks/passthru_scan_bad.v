module passthru_case (clk, scan_en, scan_in, scan_out, pt_in_data, pt_in_valid, pt_out_data, pt_out_valid,
                      data_in, other);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [2:0] pt_in_data;
  input pt_in_valid;
  output [2:0] pt_out_data;
  output pt_out_valid;
  input data_in;
  output [3:0] other;
  wire a0, b0, gated_0;
  wire a1, b1, scan_enable_low;
  wire a2, b2;
  wire av;

  // a scan_out gate that also feeds functional logic
  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(pt_in_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(a0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  BUFx2_ASAP7_75t_R out_0 (.A(b0), .Y(pt_out_data[0]));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(a0), .B(scan_en), .Y(gated_0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(gated_0), .Y(scan_out[0]));
  NAND2xp5_ASAP7_75t_R shared_0 (.A(gated_0), .B(data_in), .Y(other[0]));

  // a gate on the inverted scan_en passes the stage in func
  SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(pt_in_data[1]), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(a1), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R out_1 (.A(b1), .Y(pt_out_data[1]));
  INVx1_ASAP7_75t_R scan_enable_inverter (.A(scan_en), .Y(scan_enable_low));
  AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(a1), .B(scan_enable_low), .Y(scan_out[1]));

  // a chained stage that also feeds a functional gate
  SDFHx1_ASAP7_75t_L first_2 (.CLK(clk), .D(pt_in_data[2]), .SE(scan_en), .SI(b1), .QN(a2));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(a2), .SE(scan_en), .SI(a2), .QN(b2));
  BUFx2_ASAP7_75t_R out_2 (.A(b2), .Y(pt_out_data[2]));
  NOR2xp33_ASAP7_75t_R shared_2 (.A(a2), .B(data_in), .Y(other[1]));

  // a gate on scan_en that drives a functional output
  SDFHx1_ASAP7_75t_L first_valid (.CLK(clk), .D(pt_in_valid), .SE(scan_en), .SI(b2), .QN(av));
  SDFHx1_ASAP7_75t_L second_valid (.CLK(clk), .D(av), .SE(scan_en), .SI(av), .QN(pt_out_valid));
  AND2x2_ASAP7_75t_L shared_valid (.A(pt_out_valid), .B(scan_en), .Y(other[2]));

  TIELOx1_ASAP7_75t_R tie (.L(other[3]));
endmodule
