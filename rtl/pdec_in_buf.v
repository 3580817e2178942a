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

  output reg chan_write,
  output reg [6:0] chan_address,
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

  reg [47:0] llr_stage;
  reg [7:0] frozen_stage;
  reg first_stage;
  reg last_stage;
  reg [9:0] unfrozen_count;

  reg cut_stage;
  reg [12:0] cut_header;
  reg bad_stage;
  reg [14:0] bad_header;

  reg push_first;
  reg push_first_cut;
  reg [12:0] push_first_header;
  reg push_second;
  reg [1:0] push_second_cause;
  reg [12:0] push_second_header;

  reg [17:0] queue_entry [0:3];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;

  // header checks on the first beat
  wire log2n_bad = (in_log2n < 4'd5) | (in_log2n > 4'd9);
  wire [8:0] in_info_bits = {1'b0, in_payload} + 9'd24;
  reg exceeds_length;
  reg [3:0] in_final_upper;

  always @(*) begin
    case (in_log2n)
      4'd5: exceeds_length = in_info_bits > 9'd32;
      4'd6: exceeds_length = in_info_bits > 9'd64;
      4'd7: exceeds_length = in_info_bits > 9'd128;
      default: exceeds_length = 1'b0;
    endcase
  end

  always @(*) begin
    case (in_log2n)
      4'd5: in_final_upper = 4'd0;
      4'd6: in_final_upper = 4'd1;
      4'd7: in_final_upper = 4'd3;
      4'd8: in_final_upper = 4'd7;
      default: in_final_upper = 4'd15;
    endcase
  end

  wire payload_bad = (in_payload == 8'd0) | (in_payload > 8'd140) | exceeds_length;
  wire header_bad = log2n_bad | payload_bad;

  // framing
  wire accept = in_valid & ready;
  wire first_accept = accept & in_first;
  wire beat_accept = accept & ~in_first & loading;
  wire stray_accept = accept & ~in_first & ~loading;
  wire [5:0] final_beat = {final_upper, 2'b11};
  wire at_final_beat = beat == final_beat;
  wire before_final_beat = beat + 6'd1 == final_beat;
  wire ends_here = beat_accept & at_final_beat;
  wire cut_short = first_accept & loading;
  wire loading_next = (first_accept & ~header_bad) | (loading & ~ends_here & ~first_accept);

  // in_ready rules
  // the header checks reach only these few flops, since the port leaves little of the cycle
  wire [1:0] pushes = {1'b0, cut_short | ends_here} + {1'b0, first_accept & header_bad};
  wire [2:0] reserved_after = reserved + {1'b0, pushes};
  wire room = reserved_after <= 3'd2;
  wire final_next = loading & (accept ? ~in_first & before_final_beat : at_final_beat);
  wire ready_next = config_arrived & (config_enable | loading_next) & room & ~(final_next & busy);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      loading <= 1'b0;
      beat <= 6'd0;
      final_upper <= 4'd0;
      load_half <= 1'b0;
      load_log2n <= 4'd0;
      load_payload <= 8'd0;
      load_dci <= 1'b0;
      reserved <= 3'd0;
      stray_beat <= 1'b0;
    end else begin
      ready <= ready_next;
      loading <= loading_next;
      reserved <= reserved_after - {2'd0, queue_pop};
      stray_beat <= stray_accept;
      if (first_accept) begin
        beat <= 6'd1;
        final_upper <= in_final_upper;
        load_half <= ~decode_half;
        load_log2n <= in_log2n;
        load_payload <= in_payload;
        load_dci <= in_dci;
      end else if (beat_accept) begin
        beat <= beat + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (first_accept)
      load_rnti <= in_rnti;
  end

  // channel buffer write, a cycle after the beat
  // a first beat with a bad header is written too, into the half that no codeword holds
  always @(posedge clk) begin
    if (!rst_n) begin
      chan_write <= 1'b0;
      chan_address <= 7'd0;
      first_stage <= 1'b0;
      last_stage <= 1'b0;
    end else begin
      chan_write <= first_accept | beat_accept;
      first_stage <= first_accept;
      last_stage <= ends_here;
      if (first_accept)
        chan_address <= {~decode_half, 6'd0};
      else if (beat_accept)
        chan_address <= {load_half, beat};
    end
  end

  always @(posedge clk) begin
    llr_stage <= in_llr;
    frozen_stage <= in_frozen;
  end

  assign chan_data = {8'd0, frozen_stage, llr_stage};

  // unfrozen count, checked against K on the last beat
  wire [9:0] unfrozen_total = (first_stage ? 10'd0 : unfrozen_count) + {6'd0, unfrozen_in_beat(frozen_stage)};
  wire [9:0] decode_info_bits = {2'd0, decode_payload} + 10'd24;
  wire count_right = unfrozen_total == decode_info_bits;

  always @(posedge clk) begin
    if (!rst_n)
      unfrozen_count <= 10'd0;
    else if (chan_write)
      unfrozen_count <= unfrozen_total;
  end

  // codeword handed to the decoder
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start <= 1'b0;
      decode_half <= 1'b0;
      decode_log2n <= 4'd0;
      decode_payload <= 8'd0;
      decode_dci <= 1'b0;
    end else begin
      start <= last_stage & count_right;
      if (ends_here)
        busy <= 1'b1;
      else if (decode_finished | (last_stage & ~count_right))
        busy <= 1'b0;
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

  // results of a beat, the ending codeword's first
  always @(posedge clk) begin
    if (!rst_n) begin
      cut_stage <= 1'b0;
      bad_stage <= 1'b0;
      push_first <= 1'b0;
      push_second <= 1'b0;
    end else begin
      cut_stage <= cut_short;
      bad_stage <= first_accept & header_bad;
      push_first <= cut_stage | last_stage;
      push_second <= bad_stage;
    end
  end

  always @(posedge clk) begin
    cut_header <= {load_dci, load_log2n, load_payload};
    bad_header <= {payload_bad, log2n_bad, in_dci, in_log2n, in_payload};
    push_first_cut <= cut_stage;
    push_first_header <= cut_stage ? cut_header : {decode_dci, decode_log2n, decode_payload};
    push_second_cause <= bad_header[14:13];
    push_second_header <= bad_header[12:0];
  end

  // result order queue, each entry {decode, cause, dci, log2n, payload}
  wire [1:0] first_slot = write_pointer[1:0];
  wire [1:0] second_slot = push_first ? write_pointer[1:0] + 2'd1 : write_pointer[1:0];

  always @(posedge clk) begin
    if (push_first)
      queue_entry[first_slot] <= {start, push_first_cut, ~push_first_cut, 2'b00, push_first_header};
    if (push_second)
      queue_entry[second_slot] <= {3'b000, push_second_cause, push_second_header};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_first} + {2'd0, push_second};
      read_pointer <= read_pointer + {2'd0, queue_pop};
    end
  end

  wire [17:0] queue_head = queue_entry[read_pointer[1:0]];

  assign queue_valid = write_pointer != read_pointer;
  assign queue_decode = queue_head[17];
  assign queue_info = queue_head[16:0];

  // nothing is taken in the edge where the core reset arrives
  assign in_ready = ready & rst_n;

endmodule
