module pdec_reset_sync (
  input clk,
  input rst_n_pin,
  input test_mode,
  output rst_n_out
);

  reg first_stage;
  reg second_stage;
  wire test_mode_n;

  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // test mode bypass
  // The bypass is a mux of kit cells that synthesis keeps, so that the reset pin is not folded into the
  // registers' next-state logic, where holding test_mode at 0 no longer visibly cuts it off.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_pin),
    .B1(test_mode_n),
    .B2(second_stage),
    .Y(rst_n_out)
  );

endmodule
