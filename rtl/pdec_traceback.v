module pdec_traceback #(
  parameter LIST_SIZE = 8,
  parameter METRIC_WIDTH = 10
) (
  input clk,
  input rst_n,
  input scan_en,

  input tb_wen,
  input [7:0] tb_waddr,
  input [31:0] tb_wdata,
  input done,
  input [8*METRIC_WIDTH-1:0] final_metric,
  input [7:0] final_active,

  input [7:0] decode_payload,
  input [15:0] decode_rnti,
  input decode_dci,
  input [3:0] decode_log2n,

  output reg result_valid,
  output reg [139:0] result_payload,
  output reg result_crc_fail,
  output reg [2:0] result_slot,
  output reg result_dci,
  output reg [3:0] result_log2n,
  output reg [7:0] result_payload_bits,
  input result_taken,
  output reg decode_finished
);

  localparam [23:0] CRC_POLYNOMIAL = 24'hB2B117;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WALK = 3'd1;
  localparam [2:0] DRAIN = 3'd2;
  localparam [2:0] CHOOSE = 3'd3;
  localparam [2:0] DELIVER = 3'd4;

  // TS 38.212 Section 5.3.1.1, Table 5.3.1.1-1 (K_max = 164)
  function [7:0] interleaver_position;
    input [7:0] m;
    begin
      case (m)
      8'd0: interleaver_position = 8'd0;
      8'd1: interleaver_position = 8'd2;
      8'd2: interleaver_position = 8'd4;
      8'd3: interleaver_position = 8'd7;
      8'd4: interleaver_position = 8'd9;
      8'd5: interleaver_position = 8'd14;
      8'd6: interleaver_position = 8'd19;
      8'd7: interleaver_position = 8'd20;
      8'd8: interleaver_position = 8'd24;
      8'd9: interleaver_position = 8'd25;
      8'd10: interleaver_position = 8'd26;
      8'd11: interleaver_position = 8'd28;
      8'd12: interleaver_position = 8'd31;
      8'd13: interleaver_position = 8'd34;
      8'd14: interleaver_position = 8'd42;
      8'd15: interleaver_position = 8'd45;
      8'd16: interleaver_position = 8'd49;
      8'd17: interleaver_position = 8'd50;
      8'd18: interleaver_position = 8'd51;
      8'd19: interleaver_position = 8'd53;
      8'd20: interleaver_position = 8'd54;
      8'd21: interleaver_position = 8'd56;
      8'd22: interleaver_position = 8'd58;
      8'd23: interleaver_position = 8'd59;
      8'd24: interleaver_position = 8'd61;
      8'd25: interleaver_position = 8'd62;
      8'd26: interleaver_position = 8'd65;
      8'd27: interleaver_position = 8'd66;
      8'd28: interleaver_position = 8'd67;
      8'd29: interleaver_position = 8'd69;
      8'd30: interleaver_position = 8'd70;
      8'd31: interleaver_position = 8'd71;
      8'd32: interleaver_position = 8'd72;
      8'd33: interleaver_position = 8'd76;
      8'd34: interleaver_position = 8'd77;
      8'd35: interleaver_position = 8'd81;
      8'd36: interleaver_position = 8'd82;
      8'd37: interleaver_position = 8'd83;
      8'd38: interleaver_position = 8'd87;
      8'd39: interleaver_position = 8'd88;
      8'd40: interleaver_position = 8'd89;
      8'd41: interleaver_position = 8'd91;
      8'd42: interleaver_position = 8'd93;
      8'd43: interleaver_position = 8'd95;
      8'd44: interleaver_position = 8'd98;
      8'd45: interleaver_position = 8'd101;
      8'd46: interleaver_position = 8'd104;
      8'd47: interleaver_position = 8'd106;
      8'd48: interleaver_position = 8'd108;
      8'd49: interleaver_position = 8'd110;
      8'd50: interleaver_position = 8'd111;
      8'd51: interleaver_position = 8'd113;
      8'd52: interleaver_position = 8'd115;
      8'd53: interleaver_position = 8'd118;
      8'd54: interleaver_position = 8'd119;
      8'd55: interleaver_position = 8'd120;
      8'd56: interleaver_position = 8'd122;
      8'd57: interleaver_position = 8'd123;
      8'd58: interleaver_position = 8'd126;
      8'd59: interleaver_position = 8'd127;
      8'd60: interleaver_position = 8'd129;
      8'd61: interleaver_position = 8'd132;
      8'd62: interleaver_position = 8'd134;
      8'd63: interleaver_position = 8'd138;
      8'd64: interleaver_position = 8'd139;
      8'd65: interleaver_position = 8'd140;
      8'd66: interleaver_position = 8'd1;
      8'd67: interleaver_position = 8'd3;
      8'd68: interleaver_position = 8'd5;
      8'd69: interleaver_position = 8'd8;
      8'd70: interleaver_position = 8'd10;
      8'd71: interleaver_position = 8'd15;
      8'd72: interleaver_position = 8'd21;
      8'd73: interleaver_position = 8'd27;
      8'd74: interleaver_position = 8'd29;
      8'd75: interleaver_position = 8'd32;
      8'd76: interleaver_position = 8'd35;
      8'd77: interleaver_position = 8'd43;
      8'd78: interleaver_position = 8'd46;
      8'd79: interleaver_position = 8'd52;
      8'd80: interleaver_position = 8'd55;
      8'd81: interleaver_position = 8'd57;
      8'd82: interleaver_position = 8'd60;
      8'd83: interleaver_position = 8'd63;
      8'd84: interleaver_position = 8'd68;
      8'd85: interleaver_position = 8'd73;
      8'd86: interleaver_position = 8'd78;
      8'd87: interleaver_position = 8'd84;
      8'd88: interleaver_position = 8'd90;
      8'd89: interleaver_position = 8'd92;
      8'd90: interleaver_position = 8'd94;
      8'd91: interleaver_position = 8'd96;
      8'd92: interleaver_position = 8'd99;
      8'd93: interleaver_position = 8'd102;
      8'd94: interleaver_position = 8'd105;
      8'd95: interleaver_position = 8'd107;
      8'd96: interleaver_position = 8'd109;
      8'd97: interleaver_position = 8'd112;
      8'd98: interleaver_position = 8'd114;
      8'd99: interleaver_position = 8'd116;
      8'd100: interleaver_position = 8'd121;
      8'd101: interleaver_position = 8'd124;
      8'd102: interleaver_position = 8'd128;
      8'd103: interleaver_position = 8'd130;
      8'd104: interleaver_position = 8'd133;
      8'd105: interleaver_position = 8'd135;
      8'd106: interleaver_position = 8'd141;
      8'd107: interleaver_position = 8'd6;
      8'd108: interleaver_position = 8'd11;
      8'd109: interleaver_position = 8'd16;
      8'd110: interleaver_position = 8'd22;
      8'd111: interleaver_position = 8'd30;
      8'd112: interleaver_position = 8'd33;
      8'd113: interleaver_position = 8'd36;
      8'd114: interleaver_position = 8'd44;
      8'd115: interleaver_position = 8'd47;
      8'd116: interleaver_position = 8'd64;
      8'd117: interleaver_position = 8'd74;
      8'd118: interleaver_position = 8'd79;
      8'd119: interleaver_position = 8'd85;
      8'd120: interleaver_position = 8'd97;
      8'd121: interleaver_position = 8'd100;
      8'd122: interleaver_position = 8'd103;
      8'd123: interleaver_position = 8'd117;
      8'd124: interleaver_position = 8'd125;
      8'd125: interleaver_position = 8'd131;
      8'd126: interleaver_position = 8'd136;
      8'd127: interleaver_position = 8'd142;
      8'd128: interleaver_position = 8'd12;
      8'd129: interleaver_position = 8'd17;
      8'd130: interleaver_position = 8'd23;
      8'd131: interleaver_position = 8'd37;
      8'd132: interleaver_position = 8'd48;
      8'd133: interleaver_position = 8'd75;
      8'd134: interleaver_position = 8'd80;
      8'd135: interleaver_position = 8'd86;
      8'd136: interleaver_position = 8'd137;
      8'd137: interleaver_position = 8'd143;
      8'd138: interleaver_position = 8'd13;
      8'd139: interleaver_position = 8'd18;
      8'd140: interleaver_position = 8'd38;
      8'd141: interleaver_position = 8'd144;
      8'd142: interleaver_position = 8'd39;
      8'd143: interleaver_position = 8'd145;
      8'd144: interleaver_position = 8'd40;
      8'd145: interleaver_position = 8'd146;
      8'd146: interleaver_position = 8'd41;
      8'd147: interleaver_position = 8'd147;
      8'd148: interleaver_position = 8'd148;
      8'd149: interleaver_position = 8'd149;
      8'd150: interleaver_position = 8'd150;
      8'd151: interleaver_position = 8'd151;
      8'd152: interleaver_position = 8'd152;
      8'd153: interleaver_position = 8'd153;
      8'd154: interleaver_position = 8'd154;
      8'd155: interleaver_position = 8'd155;
      8'd156: interleaver_position = 8'd156;
      8'd157: interleaver_position = 8'd157;
      8'd158: interleaver_position = 8'd158;
      8'd159: interleaver_position = 8'd159;
      8'd160: interleaver_position = 8'd160;
      8'd161: interleaver_position = 8'd161;
      8'd162: interleaver_position = 8'd162;
      8'd163: interleaver_position = 8'd163;
      default: interleaver_position = 8'd0;
    endcase
    end
  endfunction

  function [23:0] times_x;
    input [23:0] value;
    begin
      times_x = {value[22:0], 1'b0} ^ (value[23] ? CRC_POLYNOMIAL : 24'd0);
    end
  endfunction

  // x^(163 - T[m]) mod g, the syndrome term of the bit that entry m places
  function [256*24-1:0] bit_weights;
    input integer entries;
    integer index;
    reg [23:0] power;
    reg [164*24-1:0] powers;
    begin
      bit_weights = {256*24{1'b0}};
      power = 24'd1;
      for (index = 0; index < entries; index = index + 1) begin
        powers[index*24 +: 24] = power;
        power = times_x(power);
      end
      for (index = 0; index < entries; index = index + 1)
        bit_weights[index*24 +: 24] = powers[(163 - interleaver_position(index[7:0]))*24 +: 24];
    end
  endfunction

  localparam [256*24-1:0] BIT_WEIGHTS = bit_weights(164);

  reg [2:0] state;
  reg [7:0] m;
  reg [7:0] k;
  reg [7:0] first_position;

  reg live1;
  reg [7:0] position1;
  reg [7:0] entry1;
  reg live2;
  reg valid2;
  reg [7:0] index2;
  reg [7:0] entry2;
  reg live3;
  reg valid3;
  reg [7:0] index3;
  reg [23:0] weight3;
  reg live4;
  reg valid4;
  reg [7:0] index4;
  reg [23:0] weight4;
  reg [31:0] word4;

  reg mem_enable;
  reg mem_write;
  reg [7:0] mem_address;
  reg [31:0] mem_data;
  wire [31:0] mem_read_data;

  reg [23:0] dci_term;
  reg [LIST_SIZE-1:0] passing;
  reg found_pass;
  reg [2:0] chosen;

  wire walk_start = (state == IDLE) & done;
  wire walking = state == WALK;
  wire in_range1 = position1 >= first_position;
  wire read_issue = live1 & in_range1;
  wire pipeline_empty = ~(live1 | live2 | live3 | live4);
  wire deliver = (state == DELIVER) & ~result_valid;

  // walk of the interleaver table, m = 163 down to 0
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      m <= 8'd0;
      k <= 8'd0;
      first_position <= 8'd0;
      decode_finished <= 1'b0;
    end else begin
      decode_finished <= deliver;
      case (state)
        IDLE: begin
          if (done) begin
            state <= WALK;
            m <= 8'd163;
            k <= decode_payload + 8'd23;
            first_position <= 8'd140 - decode_payload;
          end
        end
        WALK: begin
          m <= m - 8'd1;
          if (m == 8'd0)
            state <= DRAIN;
        end
        DRAIN: begin
          if (pipeline_empty)
            state <= CHOOSE;
        end
        CHOOSE: begin
          state <= DELIVER;
        end
        default: begin
          if (deliver)
            state <= IDLE;
        end
      endcase
      if (read_issue)
        k <= k - 8'd1;
    end
  end

  // table lookup, range check and memory read, then the read word registered
  always @(posedge clk) begin
    if (!rst_n) begin
      live1 <= 1'b0;
      live2 <= 1'b0;
      valid2 <= 1'b0;
      live3 <= 1'b0;
      valid3 <= 1'b0;
      live4 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      live1 <= walking;
      live2 <= live1;
      valid2 <= read_issue;
      live3 <= live2;
      valid3 <= valid2;
      live4 <= live3;
      valid4 <= valid3;
    end
  end

  always @(posedge clk) begin
    position1 <= interleaver_position(m);
    entry1 <= m;
    index2 <= position1 - first_position;
    entry2 <= entry1;
    index3 <= index2;
    weight3 <= BIT_WEIGHTS[entry2*24 +: 24];
    index4 <= index3;
    weight4 <= weight3;
    word4 <= mem_read_data;
  end

  // traceback memory port, written by the decoder and read by the walk
  always @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= tb_wen | read_issue;
      mem_write <= tb_wen;
    end
  end

  always @(posedge clk) begin
    if (tb_wen) begin
      mem_address <= tb_waddr;
      mem_data <= tb_wdata;
    end else if (read_issue) begin
      mem_address <= k;
    end
  end

  pdec_sram_256x32 u_tb_mem (
    .clk(clk),
    .enable(mem_enable),
    .write_enable(mem_write),
    .address(mem_address),
    .write_data(mem_data),
    .read_data(mem_read_data)
  );

  // the DCI term steps once per valid entry, K times in all
  always @(posedge clk) begin
    if (walk_start)
      dci_term <= 24'hFFFFFF;
    else if (valid4)
      dci_term <= times_x(dci_term);
  end

  wire capture_clk;

  pdec_clock_gate u_capture_gate (
    .clk(clk),
    .enable(valid4),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  wire [23:0] expected = decode_dci ? dci_term ^ {8'd0, decode_rnti} : 24'd0;
  wire [140*LIST_SIZE-1:0] slot_payload;
  wire [LIST_SIZE-1:0] slot_pass;

  // every slot's path, syndrome and payload bits
  genvar r;
  generate
    for (r = 0; r < LIST_SIZE; r = r + 1) begin : slot
      localparam [2:0] SLOT = r;
      reg [2:0] pointer;
      reg [23:0] syndrome;
      reg [139:0] payload;
      wire [3:0] field = word4[4*pointer +: 4];

      always @(posedge clk) begin
        if (walk_start) begin
          pointer <= SLOT;
          syndrome <= 24'd0;
        end else if (valid4) begin
          pointer <= field[3:1];
          syndrome <= syndrome ^ (field[0] ? weight4 : 24'd0);
        end
      end

      always @(posedge capture_clk) begin
        if (index4 < 8'd140)
          payload[index4] <= field[0];
      end

      assign slot_payload[140*r +: 140] = payload;
      assign slot_pass[r] = final_active[r] & (syndrome == expected);
    end
  endgenerate

  // slot order on (metric, slot), formed during the walk
  // ahead[s*L + r] is set when slot s ranks before slot r
  wire [LIST_SIZE*LIST_SIZE-1:0] ahead;
  genvar s;
  generate
    for (r = 0; r < LIST_SIZE; r = r + 1) begin : order_row
      for (s = 0; s < LIST_SIZE; s = s + 1) begin : order_column
        if (s < r) begin : pair
          wire [METRIC_WIDTH-1:0] metric_r = final_metric[r*METRIC_WIDTH +: METRIC_WIDTH];
          wire [METRIC_WIDTH-1:0] metric_s = final_metric[s*METRIC_WIDTH +: METRIC_WIDTH];
          reg lower_first;
          always @(posedge clk) begin
            if (walking)
              lower_first <= metric_s <= metric_r;
          end
          assign ahead[s*LIST_SIZE+r] = lower_first;
          assign ahead[r*LIST_SIZE+s] = ~lower_first;
        end else if (s == r) begin : same
          assign ahead[s*LIST_SIZE+r] = 1'b0;
        end
      end
    end
  endgenerate

  // the first passing slot in that order, or else the first active one
  wire any_pass = |passing;
  wire [LIST_SIZE-1:0] candidates = any_pass ? passing : final_active[LIST_SIZE-1:0];
  wire [LIST_SIZE-1:0] first_candidate;
  reg [2:0] first_slot;
  integer slot_index;

  generate
    for (r = 0; r < LIST_SIZE; r = r + 1) begin : selection
      wire [LIST_SIZE-1:0] ahead_of_r;
      for (s = 0; s < LIST_SIZE; s = s + 1) begin : column
        assign ahead_of_r[s] = ahead[s*LIST_SIZE+r];
      end
      assign first_candidate[r] = candidates[r] & ~|(candidates & ahead_of_r);
    end
  endgenerate

  always @(*) begin
    first_slot = 3'd0;
    for (slot_index = 0; slot_index < LIST_SIZE; slot_index = slot_index + 1)
      if (first_candidate[slot_index])
        first_slot = slot_index[2:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      passing <= {LIST_SIZE{1'b0}};
      found_pass <= 1'b0;
      chosen <= 3'd0;
    end else begin
      if (state == DRAIN)
        passing <= slot_pass;
      if (state == CHOOSE) begin
        found_pass <= any_pass;
        chosen <= first_slot;
      end
    end
  end

  // result buffer, written once a codeword
  reg [139:0] chosen_payload;
  integer pick;

  always @(*) begin
    chosen_payload = 140'd0;
    for (pick = 0; pick < LIST_SIZE; pick = pick + 1)
      if (chosen == pick)
        chosen_payload = slot_payload[140*pick +: 140];
  end

  wire [139:0] payload_mask;

  genvar j;
  generate
    for (j = 0; j < 140; j = j + 1) begin : mask
      assign payload_mask[j] = decode_payload > j;
    end
  endgenerate

  wire result_clk;

  pdec_clock_gate u_result_gate (
    .clk(clk),
    .enable(deliver),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk) begin
    result_payload <= chosen_payload & payload_mask;
    result_crc_fail <= ~found_pass;
    result_slot <= chosen;
    result_dci <= decode_dci;
    result_log2n <= decode_log2n;
    result_payload_bits <= decode_payload;
  end

  always @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (deliver)
      result_valid <= 1'b1;
    else if (result_taken)
      result_valid <= 1'b0;
  end

endmodule
