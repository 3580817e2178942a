module midge_pdec (pt_in_data, in_valid);
  input [0:0] pt_in_data;
  input in_valid;
  fakeram7_256x32 u_tb_mem (
  );
  fakeregfile_64x64 u_llr_bank (
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .D(pt_in_data[0])
  );
  DFFHQNx1_ASAP7_75t_L u_near (
    .D(in_valid)
  );
endmodule
