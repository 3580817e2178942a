module pdec_apb (
  input clk,
  input rst_n,
  input rst_n_pin,
  input apb_pclk,
  input apb_rst_n,
  input apb_presetn_pin,
  input test_mode,

  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output apb_pready,
  output reg apb_pslverr,

  input count_decoded,
  input count_crc_fail,
  input count_early_stop,
  input count_header_error,
  input count_stray,
  output config_arrived,
  output config_enable
);

  localparam [31:0] BLOCK_ID = 32'h5044_4301;

  reg enable;
  reg config_pending;
  reg config_request;
  reg config_value;
  reg response_ready;
  reg reading;
  reg snapshot_request;
  reg [2:0] snapshot_select;

  wire config_ack;
  wire snapshot_ack;
  wire config_ack_seen;
  wire snapshot_ack_seen;
  wire [31:0] snapshot_value;
  wire core_released;
  wire core_running;
  wire core_down = ~core_running;

  // core reset, seen from the apb side
  pdec_reset_sync u_core_reset_in_apb (
    .clk(apb_pclk),
    .rst_n_pin(rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(core_released)
  );

  // The apb reset leaves this synchronizer alone, as the core runs on through it.
  pdec_sync u_core_state_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(core_released),
    .q(core_running)
  );

  pdec_sync #(.WIDTH(2)) u_ack_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d({snapshot_ack, config_ack}),
    .q({snapshot_ack_seen, config_ack_seen})
  );

  // handshakes start four edges after the apb reset ends
  // The core has then seen the reset end at any clk period up to apb_pclk's, so that a new request is not taken
  // for one left over from before the reset, and no acknowledge from before it is still up.
  reg [3:0] release_delay;

  always @(posedge apb_pclk) begin
    if (!apb_rst_n)
      release_delay <= 4'd0;
    else
      release_delay <= {release_delay[2:0], 1'b1};
  end

  wire handshake_ready = release_delay[3];

  // address decode
  wire select_id = apb_paddr == 12'h000;
  wire select_ctrl = apb_paddr == 12'h004;
  wire select_status = apb_paddr == 12'h008;
  wire select_counter = (apb_paddr == 12'h010) | (apb_paddr == 12'h014) | (apb_paddr == 12'h018) |
                        (apb_paddr == 12'h01C) | (apb_paddr == 12'h020);
  wire [2:0] counter_index = apb_paddr[5] ? 3'd4 : {1'b0, apb_paddr[3:2]};

  // an access phase whose setup fell in the reset release is answered late, with one wait state
  wire setup = apb_psel & ~apb_penable;
  wire unanswered = apb_psel & apb_penable & ~response_ready & ~reading;
  wire decode = setup | unanswered;
  wire complete = apb_psel & apb_penable & response_ready;
  wire ctrl_write = complete & apb_pwrite & select_ctrl;
  wire config_busy = config_pending | config_request;

  // responses, registered and presented in the access phase
  always @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
      response_ready <= 1'b0;
      apb_pslverr <= 1'b0;
      reading <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (decode) begin
      response_ready <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      if (apb_pwrite) begin
        if (~select_ctrl)
          apb_pslverr <= 1'b1;
      end else if (select_id) begin
        apb_prdata <= BLOCK_ID;
      end else if (select_ctrl) begin
        apb_prdata <= {31'd0, enable};
      end else if (select_status) begin
        apb_prdata <= {30'd0, config_busy, core_down};
      end else if (select_counter & ~core_down) begin
        response_ready <= 1'b0;
        reading <= 1'b1;
      end else begin
        apb_pslverr <= 1'b1;
      end
    end else if (reading) begin
      if (core_down) begin
        response_ready <= 1'b1;
        apb_pslverr <= 1'b1;
        reading <= 1'b0;
        snapshot_request <= 1'b0;
      end else if (snapshot_request & snapshot_ack_seen) begin
        // snapshot_value crosses unsynchronized, as the core holds it while its acknowledge is up
        apb_prdata <= snapshot_value;
        response_ready <= 1'b1;
        reading <= 1'b0;
        snapshot_request <= 1'b0;
      end else if (~snapshot_request & ~snapshot_ack_seen & handshake_ready) begin
        snapshot_request <= 1'b1;
      end
    end else if (complete) begin
      response_ready <= 1'b0;
    end
  end

  // the port falls as the reset is asserted, so that no access completes at the edge where it arrives
  assign apb_pready = response_ready & apb_rst_n;

  always @(posedge apb_pclk) begin
    if (decode & ~apb_pwrite & select_counter)
      snapshot_select <= counter_index;
  end

  // control register and its update towards the core
  always @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      enable <= 1'b1;
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (core_down) begin
        config_request <= 1'b0;
        config_pending <= 1'b1;
      end else if (config_request) begin
        if (config_ack_seen)
          config_request <= 1'b0;
      end else if (config_pending & ~config_ack_seen & handshake_ready) begin
        config_request <= 1'b1;
        config_pending <= 1'b0;
      end
      if (ctrl_write) begin
        enable <= apb_pwdata[0];
        config_pending <= 1'b1;
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (~core_down & ~config_request & config_pending & ~config_ack_seen & handshake_ready)
      config_value <= enable;
  end

  pdec_apb_core u_core_side (
    .clk(clk),
    .rst_n(rst_n),
    .apb_presetn_pin(apb_presetn_pin),
    .test_mode(test_mode),
    .config_request(config_request),
    .config_value(config_value),
    .config_ack(config_ack),
    .config_arrived(config_arrived),
    .config_enable(config_enable),
    .snapshot_request(snapshot_request),
    .snapshot_select(snapshot_select),
    .snapshot_ack(snapshot_ack),
    .snapshot_value(snapshot_value),
    .count_decoded(count_decoded),
    .count_crc_fail(count_crc_fail),
    .count_early_stop(count_early_stop),
    .count_header_error(count_header_error),
    .count_stray(count_stray)
  );

endmodule
