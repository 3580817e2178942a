module pdec_reset_sync (
  input clk,
  input rst_n_pin,
  input test_mode,
  output rst_n_out
);

  reg first_stage;
  reg second_stage;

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
  assign rst_n_out = test_mode ? rst_n_pin : second_stage;

endmodule
