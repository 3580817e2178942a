module pdec_apb_core (
  input clk,
  input rst_n,
  input apb_presetn_pin,
  input test_mode,

  input config_request,
  input config_value,
  output reg config_ack,
  output reg config_arrived,
  output reg config_enable,

  input snapshot_request,
  input [2:0] snapshot_select,
  output reg snapshot_ack,
  output reg [31:0] snapshot_value,

  input count_decoded,
  input count_crc_fail,
  input count_early_stop,
  input count_header_error,
  input count_stray
);

  wire apb_released;
  wire apb_running;
  wire config_request_seen;
  wire snapshot_request_seen;

  // apb reset, seen from the core
  pdec_reset_sync u_apb_reset_in_core (
    .clk(clk),
    .rst_n_pin(apb_presetn_pin),
    .test_mode(test_mode),
    .rst_n_out(apb_released)
  );

  pdec_sync u_apb_state_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_released),
    .q(apb_running)
  );

  pdec_sync #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({snapshot_request, config_request}),
    .q({snapshot_request_seen, config_request_seen})
  );

  // counters
  wire [4:0] steps = {count_stray, count_header_error, count_early_stop, count_crc_fail, count_decoded};
  wire [5*32-1:0] counts;
  wire [4:0] settling;

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : counter
      pdec_counter u_counter (
        .clk(clk),
        .rst_n(rst_n),
        .step(steps[i]),
        .value(counts[32*i +: 32]),
        .settling(settling[i])
      );
    end
  endgenerate

  // snapshot select
  // a counter whose upper half is settling is read a cycle later
  reg [31:0] selected_count;
  reg selected_settling;

  always @(*) begin
    case (snapshot_select)
      3'd0: selected_count = counts[31:0];
      3'd1: selected_count = counts[63:32];
      3'd2: selected_count = counts[95:64];
      3'd3: selected_count = counts[127:96];
      default: selected_count = counts[159:128];
    endcase
  end

  always @(*) begin
    case (snapshot_select)
      3'd0: selected_settling = settling[0];
      3'd1: selected_settling = settling[1];
      3'd2: selected_settling = settling[2];
      3'd3: selected_settling = settling[3];
      default: selected_settling = settling[4];
    endcase
  end

  // a request already up when a reset ends is ignored until it falls,
  // because its sender may be about to abandon it
  wire receiver_rst_n = rst_n & apb_running;
  reg config_armed;
  reg snapshot_armed;
  wire config_capture = config_request_seen & config_armed & ~config_ack;
  wire snapshot_capture = snapshot_request_seen & snapshot_armed & ~snapshot_ack & ~selected_settling;

  always @(posedge clk) begin
    if (!receiver_rst_n) begin
      config_armed <= 1'b0;
      config_ack <= 1'b0;
      snapshot_armed <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      config_armed <= config_armed | ~config_request_seen;
      snapshot_armed <= snapshot_armed | ~snapshot_request_seen;
      if (config_capture)
        config_ack <= 1'b1;
      else if (~config_request_seen)
        config_ack <= 1'b0;
      if (snapshot_capture)
        snapshot_ack <= 1'b1;
      else if (~snapshot_request_seen)
        snapshot_ack <= 1'b0;
    end
  end

  // configuration
  // config_value crosses unsynchronized, as it is held while its request is up
  always @(posedge clk) begin
    if (!rst_n) begin
      config_arrived <= 1'b0;
      config_enable <= 1'b1;
    end else if (config_capture) begin
      config_arrived <= 1'b1;
      config_enable <= config_value;
    end
  end

  // snapshot
  // snapshot_select crosses unsynchronized, as it is held while its request is up
  always @(posedge clk) begin
    if (snapshot_capture)
      snapshot_value <= selected_count;
  end

endmodule
