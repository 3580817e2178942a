module passthru_case (clk, scan_en, scan_in, scan_out, pt_in_data, pt_in_valid, pt_out_data, pt_out_valid);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [1:0] pt_in_data;
  input pt_in_valid;
  output [1:0] pt_out_data;
  output pt_out_valid;
  wire d0, a0, a0_buffered, b0;
  wire d1, a1, b1, c1;
  wire av, av_buffered;
  wire scan_enable_buffered, chain_end_0;

  BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable_buffered));

  BUFx2_ASAP7_75t_R in_0 (.A(pt_in_data[0]), .Y(d0));
  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(d0), .SE(scan_enable_buffered), .SI(scan_in[0]), .QN(a0));
  BUFx2_ASAP7_75t_R hop_0 (.A(a0), .Y(a0_buffered));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(a0_buffered), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  BUFx2_ASAP7_75t_R out_0 (.A(b0), .Y(pt_out_data[0]));

  INVx1_ASAP7_75t_R in_1 (.A(pt_in_data[1]), .Y(d1));
  SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(a0_buffered), .QN(a1));
  INVx1_ASAP7_75t_R mid_1 (.A(a1), .Y(c1));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(c1), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R out_1 (.A(b1), .Y(pt_out_data[1]));

  // chain 0 ends on a first stage, chain 1 on a second stage
  SDFHx1_ASAP7_75t_L first_valid (.CLK(clk), .D(pt_in_valid), .SE(scan_en), .SI(a1), .QN(av));
  BUFx2_ASAP7_75t_R hop_valid (.A(av), .Y(av_buffered));
  SDFHx1_ASAP7_75t_L second_valid (.CLK(clk), .D(av_buffered), .SE(scan_en), .SI(b1), .QN(pt_out_valid));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(av_buffered), .B(scan_enable_buffered), .Y(chain_end_0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain_end_0), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(scan_enable_buffered), .B(pt_out_valid), .Y(scan_out[1]));
endmodule
