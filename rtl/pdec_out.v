module pdec_out (
  input clk,
  input rst_n,

  output out_valid,
  input out_ready,
  output reg [31:0] out_data,
  output reg out_last,

  input queue_valid,
  input queue_decode,
  input [16:0] queue_info,
  output queue_pop,
  output reg queue_free,

  input result_valid,
  input [139:0] result_payload,
  input result_crc_fail,
  input [2:0] result_slot,
  input result_dci,
  input [3:0] result_log2n,
  input [7:0] result_payload_bits,
  output result_taken,

  output reg count_decoded,
  output reg count_crc_fail,
  output reg count_early_stop,
  output reg count_header_error
);

  reg valid;
  reg spare_valid;
  reg [31:0] spare_data;
  reg spare_last;
  reg [2:0] word;
  reg [7:0] sequence_number;

  // bit 31 - t of payload word w is a_(32w + t)
  wire [255:0] padded_payload = {116'd0, result_payload};
  reg [31:0] payload_word;
  integer t;

  always @(*) begin
    for (t = 0; t < 32; t = t + 1)
      payload_word[31-t] = padded_payload[32*word + t];
  end

  wire [8:0] payload_end = {1'b0, result_payload_bits} + 9'd31;
  wire [2:0] word_count = payload_end[7:5];
  wire payload_left = word != word_count;

  // status words
  wire [31:0] result_status = {sequence_number, result_payload_bits, result_log2n, result_dci, result_slot,
                               4'd0, 3'd0, result_crc_fail};
  wire [31:0] error_status = {sequence_number, queue_info[7:0], queue_info[11:8], queue_info[12], 3'd0,
                              queue_info[16:13], 2'd0, 2'd3};

  // next word in queue order, a decode entry waiting for its traceback
  // Words are made from registers alone and never wait for out_ready. The spare register holds a word made while the
  // output register was full.
  wire serve_error = queue_valid & ~queue_decode;
  wire serve_result = queue_valid & queue_decode & result_valid;
  wire make_word = ~spare_valid & (serve_error | serve_result);
  wire make_status = make_word & (serve_error | ~payload_left);
  wire [31:0] made_data = serve_error ? error_status : payload_left ? payload_word : result_status;

  assign queue_pop = make_status;
  assign result_taken = make_status & queue_decode;

  always @(posedge clk) begin
    if (!rst_n) begin
      word <= 3'd0;
      sequence_number <= 8'd0;
    end else if (make_status) begin
      word <= 3'd0;
      sequence_number <= sequence_number + 8'd1;
    end else if (make_word) begin
      word <= word + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= made_data;
      spare_last <= make_status;
    end
  end

  // output register
  // out_ready only enables the load, and every value loaded is formed from registers. A word is loaded whenever the
  // register is free, so out_data may change while out_valid is low.
  wire word_waiting = spare_valid | make_word;
  wire output_free = ~valid | out_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      spare_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (output_free) begin
        valid <= word_waiting;
        out_last <= spare_valid ? spare_last : make_status;
      end
      spare_valid <= ~output_free & word_waiting;
    end
  end

  always @(posedge clk) begin
    if (output_free)
      out_data <= spare_valid ? spare_data : made_data;
  end

  // counters step, and the queue entry is freed, when the status word is taken
  wire status_taken = valid & out_ready & out_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_free <= 1'b0;
      count_decoded <= 1'b0;
      count_crc_fail <= 1'b0;
      count_early_stop <= 1'b0;
      count_header_error <= 1'b0;
    end else begin
      queue_free <= status_taken;
      count_decoded <= status_taken & (out_data[1:0] == 2'd0);
      count_crc_fail <= status_taken & (out_data[1:0] == 2'd1);
      count_early_stop <= status_taken & (out_data[1:0] == 2'd2);
      count_header_error <= status_taken & (out_data[1:0] == 2'd3);
    end
  end

  // nothing is offered in the edge where the core reset arrives
  assign out_valid = valid & rst_n;

endmodule
