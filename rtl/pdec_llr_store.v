module pdec_llr_store #(
  parameter LIST_SIZE = 8
) (
  input clk,
  input rst_n,
  input scan_en,

  input start_init,

  input bank_read,
  input [5:0] bank_read_address,

  input [47:0] chan_llr,
  input capture_first,
  input capture_second,

  input [4:0] issue_read_stage,
  input [3:0] issue_source,
  input issue_g,
  input write_bank,
  input [5:0] write_address,
  input write_high,
  input [3:0] write_register,
  input pointer_update,
  input [3:0] pointer_stage,

  input prune,
  input [LIST_SIZE*LIST_SIZE-1:0] copy_select,

  input [LIST_SIZE*32-1:0] result,
  input [LIST_SIZE*2-1:0] stage2_partial_sums,
  output reg [LIST_SIZE*32-1:0] operand_a,
  output reg [LIST_SIZE*32-1:0] operand_b,
  output reg [LIST_SIZE-1:0] g_function,
  output [LIST_SIZE*8-1:0] leaf_f,
  output [LIST_SIZE*8-1:0] leaf_g0,
  output [LIST_SIZE*8-1:0] leaf_g1
);

  genvar path;
  genvar lane;

  // channel words, converted to sign and 6-bit magnitude
  wire [55:0] chan_converted;
  reg [55:0] chan_first;
  reg [55:0] chan_second;
  reg [27:0] chan_first_high;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [5:0] raw = chan_llr[lane*6 +: 6];
      assign chan_converted[lane*7 +: 7] = {raw[5], raw[5] ? 6'd0 - raw : raw};
    end
  endgenerate

  always @(posedge clk) begin
    if (capture_first)
      chan_first <= chan_converted;
    if (capture_second)
      chan_second <= chan_converted;
    chan_first_high <= chan_first[55:28];
  end

  // lazy-copy stage pointers (path p, stage s at [p*15 + (s-4)*3])
  reg [LIST_SIZE*15-1:0] pointer;
  reg [LIST_SIZE*15-1:0] pointer_copy;
  integer copy_target;
  integer copy_parent;

  always @* begin
    pointer_copy = {LIST_SIZE*15{1'b0}};
    for (copy_target = 0; copy_target < LIST_SIZE; copy_target = copy_target + 1) begin
      for (copy_parent = 0; copy_parent < LIST_SIZE; copy_parent = copy_parent + 1) begin
        pointer_copy[copy_target*15 +: 15] = pointer_copy[copy_target*15 +: 15] | ({15{copy_select[copy_target*LIST_SIZE+copy_parent]}} & pointer[copy_parent*15 +: 15]);
      end
    end
  end

  integer pointer_path;
  integer stage_index;

  always @(posedge clk) begin
    for (pointer_path = 0; pointer_path < LIST_SIZE; pointer_path = pointer_path + 1) begin
      for (stage_index = 0; stage_index < 5; stage_index = stage_index + 1) begin
        if (start_init)
          pointer[pointer_path*15+stage_index*3 +: 3] <= pointer_path[2:0];
        else if (prune)
          pointer[pointer_path*15+stage_index*3 +: 3] <= pointer_copy[pointer_path*15+stage_index*3 +: 3];
        else if (pointer_update && pointer_stage == stage_index[3:0] + 4'd4)
          pointer[pointer_path*15+stage_index*3 +: 3] <= pointer_path[2:0];
      end
    end
  end

  // bank write stage
  reg bank_write_enable;
  reg [5:0] bank_write_address;
  reg bank_write_high;
  wire [63:0] bank_write_mask = bank_write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  wire [LIST_SIZE*64-1:0] bank_data;

  always @(posedge clk) begin
    if (!rst_n)
      bank_write_enable <= 1'b0;
    else
      bank_write_enable <= write_bank;
    bank_write_address <= write_address;
    bank_write_high <= write_high;
  end

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_bank
      wire write_clock;
      reg [31:0] write_data;

      pdec_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_bank),
        .scan_en(scan_en),
        .gated_clk(write_clock)
      );

      always @(posedge write_clock) begin
        write_data <= result[path*32 +: 32];
      end

      pdec_sram_64x64 u_llr_bank (
        .clk(clk),
        .read_enable(bank_read),
        .read_address(bank_read_address),
        .read_data(bank_data[path*64 +: 64]),
        .write_enable(bank_write_enable),
        .write_address(bank_write_address),
        .write_data({write_data, write_data}),
        .write_mask(bank_write_mask)
      );
    end
  endgenerate

  // register stages 2 and 3, and the leaf pair that stage 1 gives, copied on a prune
  wire [LIST_SIZE*32-1:0] stage3_low;
  wire [LIST_SIZE*32-1:0] stage3_high;
  wire [LIST_SIZE*32-1:0] stage2;
  wire [LIST_SIZE*16-1:0] leaf_g_pair;
  reg [LIST_SIZE*112-1:0] stage_copy;
  integer stage_target;
  integer stage_parent;

  always @* begin
    stage_copy = {LIST_SIZE*112{1'b0}};
    for (stage_target = 0; stage_target < LIST_SIZE; stage_target = stage_target + 1) begin
      for (stage_parent = 0; stage_parent < LIST_SIZE; stage_parent = stage_parent + 1) begin
        stage_copy[stage_target*112 +: 112] = stage_copy[stage_target*112 +: 112] | ({112{copy_select[stage_target*LIST_SIZE+stage_parent]}} & {leaf_g_pair[stage_parent*16 +: 16], stage2[stage_parent*32 +: 32], stage3_high[stage_parent*32 +: 32], stage3_low[stage_parent*32 +: 32]});
      end
    end
  end

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_stage
      wire stage3_low_clock;
      wire stage3_high_clock;
      wire stage2_clock;
      wire leaf_f_clock;
      wire leaf_g_clock;
      wire [31:0] own_result = result[path*32 +: 32];
      reg [31:0] stage3_low_word;
      reg [31:0] stage3_high_word;
      reg [31:0] stage2_word;
      reg [7:0] leaf_f_word;
      reg [15:0] leaf_g_word;

      assign stage3_low[path*32 +: 32] = stage3_low_word;
      assign stage3_high[path*32 +: 32] = stage3_high_word;
      assign stage2[path*32 +: 32] = stage2_word;
      assign leaf_g_pair[path*16 +: 16] = leaf_g_word;
      assign leaf_f[path*8 +: 8] = leaf_f_word;
      assign leaf_g0[path*8 +: 8] = leaf_g_word[7:0];
      assign leaf_g1[path*8 +: 8] = leaf_g_word[15:8];

      // The stage-2 step has two elements of its own. Its stage-1 pair gives f, and g for
      // either partial sum, a cycle before the leaf, so that the leaf cycle only selects and
      // no bank read path reaches the metrics.
      wire [7:0] stage1_first;
      wire [7:0] stage1_second;

      pdec_pe u_stage2_first (
        .a(stage2_word[7:0]),
        .b(stage2_word[23:16]),
        .g_function(g_function[path]),
        .partial_sum(stage2_partial_sums[path*2]),
        .y(stage1_first)
      );

      pdec_pe u_stage2_second (
        .a(stage2_word[15:8]),
        .b(stage2_word[31:24]),
        .g_function(g_function[path]),
        .partial_sum(stage2_partial_sums[path*2+1]),
        .y(stage1_second)
      );

      wire a_sign = stage1_first[7];
      wire b_sign = stage1_second[7];
      wire [6:0] a_magnitude = stage1_first[6:0];
      wire [6:0] b_magnitude = stage1_second[6:0];
      wire b_not_less = b_magnitude >= a_magnitude;
      wire [7:0] sum = {1'b0, a_magnitude} + {1'b0, b_magnitude};
      wire [7:0] combined = {b_sign, sum[7] ? 7'd127 : sum[6:0]};
      wire [7:0] opposed = {b_not_less ? b_sign : !b_sign, b_not_less ? b_magnitude - a_magnitude : a_magnitude - b_magnitude};
      wire [7:0] f_value = {a_sign ^ b_sign, b_not_less ? a_magnitude : b_magnitude};
      wire [15:0] g_values = (a_sign == b_sign) ? {opposed, combined} : {combined, opposed};

      pdec_clock_gate u_stage3_low_gate (
        .clk(clk),
        .enable(write_register[0] | prune),
        .scan_en(scan_en),
        .gated_clk(stage3_low_clock)
      );

      pdec_clock_gate u_stage3_high_gate (
        .clk(clk),
        .enable(write_register[1] | prune),
        .scan_en(scan_en),
        .gated_clk(stage3_high_clock)
      );

      pdec_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(write_register[2] | prune),
        .scan_en(scan_en),
        .gated_clk(stage2_clock)
      );

      pdec_clock_gate u_leaf_f_gate (
        .clk(clk),
        .enable(write_register[3]),
        .scan_en(scan_en),
        .gated_clk(leaf_f_clock)
      );

      pdec_clock_gate u_leaf_g_gate (
        .clk(clk),
        .enable(write_register[3] | prune),
        .scan_en(scan_en),
        .gated_clk(leaf_g_clock)
      );

      // the copy term is zero outside a prune, and no result is written in one
      always @(posedge stage3_low_clock) begin
        stage3_low_word <= stage_copy[path*112 +: 32] | ({32{write_register[0]}} & own_result);
      end

      always @(posedge stage3_high_clock) begin
        stage3_high_word <= stage_copy[path*112+32 +: 32] | ({32{write_register[1]}} & own_result);
      end

      always @(posedge stage2_clock) begin
        stage2_word <= stage_copy[path*112+64 +: 32] | ({32{write_register[2]}} & own_result);
      end

      // no prune falls between the stage-2 step and the f leaf, so f is not copied
      always @(posedge leaf_f_clock) begin
        leaf_f_word <= f_value;
      end

      always @(posedge leaf_g_clock) begin
        leaf_g_word <= stage_copy[path*112+96 +: 16] | ({16{write_register[3]}} & g_values);
      end
    end
  endgenerate

  // a copy of the operand selects for each path, to keep their fan-out low
  reg [LIST_SIZE*4-1:0] source;

  always @(posedge clk) begin
    if (!rst_n) begin
      source <= {LIST_SIZE*4{1'b0}};
      g_function <= {LIST_SIZE{1'b0}};
    end else begin
      source <= {LIST_SIZE{issue_source}};
      g_function <= {LIST_SIZE{issue_g}};
    end
  end

  // crossbar select for the next cycle, from the pointers as a prune leaves them
  reg [LIST_SIZE*LIST_SIZE-1:0] crossbar_hot;
  reg [LIST_SIZE*LIST_SIZE-1:0] pointer_hot;
  reg [LIST_SIZE*LIST_SIZE-1:0] next_crossbar_hot;
  reg [2:0] next_select;
  integer reader;
  integer select_stage;
  integer hot_bank;
  integer hot_parent;

  always @* begin
    for (reader = 0; reader < LIST_SIZE; reader = reader + 1) begin
      next_select = 3'd0;
      for (select_stage = 0; select_stage < 5; select_stage = select_stage + 1) begin
        next_select = next_select | ({3{issue_read_stage[select_stage]}} & pointer[reader*15+select_stage*3 +: 3]);
      end
      for (hot_bank = 0; hot_bank < LIST_SIZE; hot_bank = hot_bank + 1) begin
        pointer_hot[reader*LIST_SIZE+hot_bank] = next_select == hot_bank[2:0];
      end
    end

    for (reader = 0; reader < LIST_SIZE; reader = reader + 1) begin
      next_crossbar_hot[reader*LIST_SIZE +: LIST_SIZE] = {LIST_SIZE{!prune}} & pointer_hot[reader*LIST_SIZE +: LIST_SIZE];
      for (hot_parent = 0; hot_parent < LIST_SIZE; hot_parent = hot_parent + 1) begin
        next_crossbar_hot[reader*LIST_SIZE +: LIST_SIZE] = next_crossbar_hot[reader*LIST_SIZE +: LIST_SIZE] | ({LIST_SIZE{copy_select[reader*LIST_SIZE+hot_parent]}} & pointer_hot[hot_parent*LIST_SIZE +: LIST_SIZE]);
      end
    end
  end

  always @(posedge clk) begin
    crossbar_hot <= next_crossbar_hot;
  end

  // read crossbar and operand selection
  reg [63:0] crossbar;
  reg [3:0] path_source;
  reg [7:0] a_value;
  reg [7:0] b_value;
  integer target;
  integer bank;
  integer unit;

  always @* begin
    operand_a = {LIST_SIZE*32{1'b0}};
    operand_b = {LIST_SIZE*32{1'b0}};
    for (target = 0; target < LIST_SIZE; target = target + 1) begin
      path_source = source[target*4 +: 4];
      crossbar = 64'd0;
      for (bank = 0; bank < LIST_SIZE; bank = bank + 1) begin
        crossbar = crossbar | ({64{crossbar_hot[target*LIST_SIZE+bank]}} & bank_data[bank*64 +: 64]);
      end

      for (unit = 0; unit < 4; unit = unit + 1) begin
        a_value = ({8{path_source[0]}} & {chan_first[unit*7+6], 1'b0, chan_first[unit*7 +: 6]})
                | ({8{path_source[1]}} & {chan_first_high[unit*7+6], 1'b0, chan_first_high[unit*7 +: 6]})
                | ({8{path_source[2]}} & crossbar[unit*8 +: 8])
                | ({8{path_source[3]}} & stage3_low[target*32+unit*8 +: 8]);
        b_value = ({8{path_source[0]}} & {chan_second[unit*7+6], 1'b0, chan_second[unit*7 +: 6]})
                | ({8{path_source[1]}} & {chan_second[unit*7+34], 1'b0, chan_second[unit*7+28 +: 6]})
                | ({8{path_source[2]}} & crossbar[32+unit*8 +: 8])
                | ({8{path_source[3]}} & stage3_high[target*32+unit*8 +: 8]);
        operand_a[target*32+unit*8 +: 8] = a_value;
        operand_b[target*32+unit*8 +: 8] = b_value;
      end
    end
  end

endmodule
