module pdec_in_buf (
  input clk,
  input rst_n,

  input in_valid,
  output in_ready,
  input [47:0] in_llr,
  input [7:0] in_frozen,
  input in_first,
  input [3:0] in_log2n,
  input [7:0] in_payload,
  input [15:0] in_rnti,
  input in_dci,

  input config_arrived,
  input config_enable,

  output chan_write,
  output [6:0] chan_address,
  output [63:0] chan_data,

  output reg start,
  output reg decode_half,
  output reg [3:0] decode_log2n,
  output reg [7:0] decode_payload,
  output reg [15:0] decode_rnti,
  output reg decode_dci,
  input decode_finished,

  output queue_valid,
  output queue_decode,
  output [16:0] queue_info,
  input queue_pop,
  input queue_free,

  output reg stray_beat
);

  function [3:0] unfrozen_in_beat;
    input [7:0] frozen;
    integer i;
    begin
      unfrozen_in_beat = 4'd0;
      for (i = 0; i < 8; i = i + 1)
        unfrozen_in_beat = unfrozen_in_beat + {3'd0, ~frozen[i]};
    end
  endfunction

  reg ready;
  reg loading;
  reg [5:0] beat;
  reg [3:0] final_upper;
  reg load_half;
  reg [3:0] load_log2n;
  reg [7:0] load_payload;
  reg [15:0] load_rnti;
  reg load_dci;
  reg busy;
  reg [2:0] reserved;
  reg [9:0] unfrozen_count;

  reg taken;
  reg taken_first;
  reg [47:0] taken_llr;
  reg [7:0] taken_frozen;
  reg [3:0] taken_log2n;
  reg [7:0] taken_payload;
  reg [15:0] taken_rnti;
  reg taken_dci;

  reg [17:0] queue_entry [0:3];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;

  // beat taken at the port
  // Every field is registered as it arrives and checked in the next cycle, because the port leaves little of the
  // cycle for logic.
  always @(posedge clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= in_valid & ready;
  end

  always @(posedge clk) begin
    taken_first <= in_first;
    taken_llr <= in_llr;
    taken_frozen <= in_frozen;
    taken_log2n <= in_log2n;
    taken_payload <= in_payload;
    taken_rnti <= in_rnti;
    taken_dci <= in_dci;
  end

  // header checks
  wire log2n_bad = (taken_log2n < 4'd5) | (taken_log2n > 4'd9);
  wire [8:0] info_bits = {1'b0, taken_payload} + 9'd24;
  reg exceeds_length;
  reg [3:0] taken_final_upper;

  always @(*) begin
    case (taken_log2n)
      4'd5: exceeds_length = info_bits > 9'd32;
      4'd6: exceeds_length = info_bits > 9'd64;
      4'd7: exceeds_length = info_bits > 9'd128;
      default: exceeds_length = 1'b0;
    endcase
  end

  always @(*) begin
    case (taken_log2n)
      4'd5: taken_final_upper = 4'd0;
      4'd6: taken_final_upper = 4'd1;
      4'd7: taken_final_upper = 4'd3;
      4'd8: taken_final_upper = 4'd7;
      default: taken_final_upper = 4'd15;
    endcase
  end

  wire payload_bad = (taken_payload == 8'd0) | (taken_payload > 8'd140) | exceeds_length;
  wire header_bad = log2n_bad | payload_bad;

  // framing
  wire first_beat = taken & taken_first;
  wire next_beat = taken & ~taken_first & loading;
  wire stray = taken & ~taken_first & ~loading;
  wire ends_here = next_beat & (beat == {final_upper, 2'b11});
  wire cut_short = first_beat & loading;
  wire header_error = first_beat & header_bad;
  wire loading_next = (first_beat & ~header_bad) | (loading & ~ends_here & ~first_beat);
  wire [5:0] beat_next = first_beat ? 6'd1 : next_beat ? beat + 6'd1 : beat;
  wire [3:0] final_upper_next = first_beat ? taken_final_upper : final_upper;

  always @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      beat <= 6'd0;
      final_upper <= 4'd0;
      load_half <= 1'b0;
      load_log2n <= 4'd0;
      load_payload <= 8'd0;
      load_dci <= 1'b0;
      stray_beat <= 1'b0;
    end else begin
      loading <= loading_next;
      beat <= beat_next;
      final_upper <= final_upper_next;
      stray_beat <= stray;
      if (first_beat) begin
        load_half <= ~decode_half;
        load_log2n <= taken_log2n;
        load_payload <= taken_payload;
        load_dci <= taken_dci;
      end
    end
  end

  always @(posedge clk) begin
    if (first_beat)
      load_rnti <= taken_rnti;
  end

  // channel buffer write
  // a first beat with a bad header is written too, into the half that no codeword holds
  assign chan_write = first_beat | next_beat;
  assign chan_address = first_beat ? {~decode_half, 6'd0} : {load_half, beat};
  assign chan_data = {8'd0, taken_frozen, taken_llr};

  // unfrozen count, checked against K on the last beat
  wire [9:0] unfrozen_total = (taken_first ? 10'd0 : unfrozen_count) + {6'd0, unfrozen_in_beat(taken_frozen)};
  wire count_right = unfrozen_total == {2'd0, load_payload} + 10'd24;

  always @(posedge clk) begin
    if (!rst_n)
      unfrozen_count <= 10'd0;
    else if (chan_write)
      unfrozen_count <= unfrozen_total;
  end

  // codeword handed to the decoder
  wire start_next = ends_here & count_right;
  wire busy_next = start_next | (busy & ~decode_finished);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start <= 1'b0;
      decode_half <= 1'b0;
      decode_log2n <= 4'd0;
      decode_payload <= 8'd0;
      decode_dci <= 1'b0;
    end else begin
      start <= start_next;
      busy <= busy_next;
      if (ends_here) begin
        decode_half <= load_half;
        decode_log2n <= load_log2n;
        decode_payload <= load_payload;
        decode_dci <= load_dci;
      end
    end
  end

  always @(posedge clk) begin
    if (ends_here)
      decode_rnti <= load_rnti;
  end

  // result order queue, each entry {decode, cause, dci, log2n, payload}
  // the codeword that a beat ends goes ahead of the new codeword's header error
  wire push_first = cut_short | ends_here;
  wire [17:0] first_entry = {start_next, cut_short, ~cut_short & ~count_right, 2'b00, load_dci, load_log2n,
                             load_payload};
  wire [17:0] second_entry = {3'b000, payload_bad, log2n_bad, taken_dci, taken_log2n, taken_payload};
  wire [1:0] second_slot = push_first ? write_pointer[1:0] + 2'd1 : write_pointer[1:0];

  always @(posedge clk) begin
    if (push_first)
      queue_entry[write_pointer[1:0]] <= first_entry;
    if (header_error)
      queue_entry[second_slot] <= second_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_first} + {2'd0, header_error};
      read_pointer <= read_pointer + {2'd0, queue_pop};
    end
  end

  wire [17:0] queue_head = queue_entry[read_pointer[1:0]];

  assign queue_valid = write_pointer != read_pointer;
  assign queue_decode = queue_head[17];
  assign queue_info = queue_head[16:0];

  // entries reserved from the beat that ends a codeword until its status word is taken
  wire [2:0] reserved_next = reserved + {2'd0, push_first} + {2'd0, header_error} - {2'd0, queue_free};

  always @(posedge clk) begin
    if (!rst_n)
      reserved <= 3'd0;
    else
      reserved <= reserved_next;
  end

  // in_ready rules, for the state once the registered beat is checked
  wire allowed = config_arrived & config_enable;
  wire [5:0] final_beat_next = {final_upper_next, 2'b11};
  wire last_offered = loading_next & (beat_next == final_beat_next);
  wire last_after_beat = loading_next & (beat_next + 6'd1 == final_beat_next);
  wire ready_idle = allowed & (reserved_next <= 3'd2) & ~(last_offered & busy_next);
  wire ready_beat = allowed & (reserved_next + {2'd0, last_offered} <= 3'd2) & ~(last_after_beat & busy_next);

  // A first beat taken now is checked only in the next cycle, so its header is counted as bad. in_ready then loses
  // one cycle at most when the header turns out good.
  wire ready_first = allowed & (reserved_next + {2'd0, loading_next} <= 3'd1);

  // the port only selects among the three
  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (in_valid & ready)
      ready <= in_first ? ready_first : ready_beat;
    else
      ready <= ready_idle;
  end

  // nothing is taken in the edge where the core reset arrives
  assign in_ready = ready & rst_n;

endmodule
