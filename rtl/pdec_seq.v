module pdec_seq (
  input clk,
  input rst_n,

  input start,
  input start_half,
  input [3:0] start_log2n,
  output reg idle,
  output reg done,
  output reg [7:0] info_count,
  output reg [3:0] log2n,

  output reg chan_ren,
  output reg [6:0] chan_raddr,
  input [7:0] chan_frozen,

  output reg bank_read,
  output reg [5:0] bank_read_address,

  output reg exec_start,
  output reg exec_capture_first,
  output reg exec_capture_second,
  output reg issue_g,
  output reg [3:0] issue_source,
  output reg [4:0] issue_read_stage,
  output reg exec_write_bank,
  output reg [5:0] exec_write_address,
  output reg exec_write_high,
  output reg [3:0] exec_write_register,
  output reg exec_pointer_update,
  output reg [3:0] exec_pointer_stage,
  output reg [3:0] issue_psum_stage,
  output reg [5:0] issue_psum_group,
  output reg [8:0] exec_psum_clear,
  output reg exec_leaf,
  output reg issue_leaf_g,
  output reg exec_frozen,
  output reg exec_prune,
  output reg [8:0] exec_leaf_index,
  output reg [7:0] exec_info_index
);

  localparam [3:0] SOURCE_ROOT_LOW = 4'b0001;
  localparam [3:0] SOURCE_ROOT_HIGH = 4'b0010;
  localparam [3:0] SOURCE_BANK = 4'b0100;
  localparam [3:0] SOURCE_STAGE3 = 4'b1000;
  localparam [3:0] NO_STAGE = 4'd15;

  // first word of each bank stage (stage s holds 2^(s-3) words)
  function [5:0] stage_base;
    input [3:0] stage_number;
    begin
      case (stage_number)
        4'd4: stage_base = 6'd60;
        4'd5: stage_base = 6'd56;
        4'd6: stage_base = 6'd48;
        4'd7: stage_base = 6'd32;
        default: stage_base = 6'd0;
      endcase
    end
  endfunction

  reg running;
  reg half;
  reg [5:0] partner_offset;
  reg [3:0] stage;
  reg g_step;
  reg [6:0] count;
  reg stall;
  reg [8:0] leaf;
  reg [8:0] pruned_leaf;
  reg final_leaf;
  reg prune_pending;
  reg leaves_done;
  reg [7:0] frozen_flags;
  reg exec_capture_frozen;
  reg exec_last;
  reg done_delay;

  // properties of the current step, loaded with its stage
  reg step_root;
  reg step_bank;
  reg [6:0] step_groups;
  reg [6:0] step_last;
  reg [5:0] step_read_base;
  reg [5:0] step_write_base;

  wire begin_codeword = start && idle;
  wire emit_step = running && !stall && !prune_pending && !leaves_done;
  wire emit_prune = running && !stall && prune_pending;
  wire last_cycle = count == step_last;
  wire end_step = emit_step && last_cycle;
  wire leaf_frozen = frozen_flags[leaf[2:0]];

  // within a step
  wire [6:0] group = step_root ? count - 7'd2 : count;
  wire operation = !step_root || count[6:1] != 6'd0;
  wire last_group = group == step_groups - 7'd1;
  wire [6:0] half_groups = step_groups >> 1;
  wire [5:0] child_word = group[5:0] & (half_groups[5:0] - 6'd1);
  wire child_high = |(group & half_groups);

  // after leaf i the g step is one stage above the trailing ones of i
  reg [3:0] g_stage;
  integer bit_index;

  always @* begin
    g_stage = 4'd10;
    for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1) begin
      if (!leaf[bit_index])
        g_stage = bit_index[3:0] + 4'd1;
    end
  end

  // next step
  reg [3:0] next_stage;
  wire [3:0] next_log2n = begin_codeword ? start_log2n : log2n;
  wire next_root = next_stage == next_log2n;
  wire next_bank = next_stage >= 4'd4;
  wire [6:0] next_groups = next_bank ? 7'd1 << (next_stage - 4'd3) : 7'd1;

  always @* begin
    if (begin_codeword)
      next_stage = start_log2n;
    else if (stage == 4'd1)
      next_stage = g_stage;
    else
      next_stage = stage - 4'd1;
  end

  // schedule
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      idle <= 1'b1;
      half <= 1'b0;
      log2n <= 4'd9;
      partner_offset <= 6'd32;
      stage <= 4'd9;
      g_step <= 1'b0;
      count <= 7'd0;
      stall <= 1'b0;
      leaf <= 9'd0;
      pruned_leaf <= 9'd0;
      final_leaf <= 1'b0;
      prune_pending <= 1'b0;
      leaves_done <= 1'b0;
      info_count <= 8'd0;
      step_root <= 1'b0;
      step_bank <= 1'b0;
      step_groups <= 7'd1;
      step_last <= 7'd0;
      step_read_base <= 6'd0;
      step_write_base <= 6'd0;
    end else begin
      if (begin_codeword) begin
        running <= 1'b1;
        idle <= 1'b0;
        half <= start_half;
        log2n <= start_log2n;
        partner_offset <= 6'd1 << (start_log2n - 4'd4);
        g_step <= 1'b0;
        count <= 7'd0;
        stall <= 1'b0;
        leaf <= 9'd0;
        final_leaf <= 1'b0;
        prune_pending <= 1'b0;
        leaves_done <= 1'b0;
        info_count <= 8'd0;
      end

      if (begin_codeword || end_step) begin
        stage <= next_stage;
        step_root <= next_root;
        step_bank <= next_bank && !next_root;
        step_groups <= next_groups;
        step_last <= next_root ? next_groups + 7'd1 : next_groups - 7'd1;
        step_read_base <= stage_base(next_stage);
        step_write_base <= stage_base(next_stage - 4'd1);
      end

      if (done)
        idle <= 1'b1;

      if (stall)
        stall <= 1'b0;

      if (emit_step) begin
        if (last_cycle) begin
          count <= 7'd0;
          if (stage == 4'd1) begin
            leaf <= leaf + 9'd1;
            final_leaf <= (leaf + 9'd1) == ~(9'h1ff << log2n);
            pruned_leaf <= leaf;
            g_step <= 1'b1;
            prune_pending <= !leaf_frozen;
            leaves_done <= final_leaf;
            if (final_leaf && leaf_frozen)
              running <= 1'b0;
          end else begin
            g_step <= 1'b0;
            // the f step at stage 4 reads a word whose upper half is still being written
            stall <= stage == 4'd5;
          end
        end else begin
          count <= count + 7'd1;
        end
      end

      if (emit_prune) begin
        prune_pending <= 1'b0;
        info_count <= info_count + 8'd1;
        if (leaves_done)
          running <= 1'b0;
      end
    end
  end

  // issue bundle
  reg next_chan_ren;
  reg [6:0] next_chan_raddr;
  reg next_capture_first;
  reg next_capture_second;
  reg next_capture_frozen;
  reg next_bank_read;
  reg [5:0] next_bank_read_address;
  reg next_g;
  reg [3:0] next_source;
  reg next_write_bank;
  reg [5:0] next_write_address;
  reg next_write_high;
  reg [3:0] next_write_register;
  reg next_pointer_update;
  reg [3:0] next_psum_stage;
  reg [8:0] next_psum_clear;
  reg next_leaf;
  reg next_leaf_g;
  reg next_prune;
  reg next_last;

  always @* begin
    next_chan_ren = 1'b0;
    next_chan_raddr = {half, 6'd0};
    next_capture_first = 1'b0;
    next_capture_second = 1'b0;
    next_capture_frozen = 1'b0;
    next_bank_read = 1'b0;
    next_bank_read_address = step_read_base + count[5:0];
    next_g = 1'b0;
    next_source = 4'd0;
    next_write_bank = 1'b0;
    next_write_address = step_write_base + child_word;
    next_write_high = child_high;
    next_write_register = 4'd0;
    next_pointer_update = 1'b0;
    next_psum_stage = NO_STAGE;
    next_psum_clear = 9'd0;
    next_leaf = 1'b0;
    next_leaf_g = 1'b0;
    next_prune = 1'b0;
    next_last = 1'b0;

    if (emit_step) begin
      // the root pairs (i, i + N/2) lie in words q and q + N/16
      if (step_root && count < step_groups) begin
        next_chan_ren = 1'b1;
        next_chan_raddr = {half, count[0] ? count[6:1] + partner_offset : count[6:1]};
        next_capture_first = !count[0];
        next_capture_second = count[0];
      end

      if (step_bank)
        next_bank_read = 1'b1;

      // frozen flags of the next eight leaves, while the channel port is free
      if (stage == 4'd4 && count == 7'd0) begin
        next_chan_ren = 1'b1;
        next_chan_raddr = {half, leaf[8:3]};
        next_capture_frozen = 1'b1;
      end

      if (operation) begin
        next_g = g_step;
        if (step_root)
          next_source = group[0] ? SOURCE_ROOT_HIGH : SOURCE_ROOT_LOW;
        else if (step_bank)
          next_source = SOURCE_BANK;
        else if (stage == 4'd3)
          next_source = SOURCE_STAGE3;

        next_write_bank = stage >= 4'd5;
        next_pointer_update = stage >= 4'd5 && group == 7'd0;
        if (stage == 4'd4)
          next_write_register = group[0] ? 4'b0010 : 4'b0001;
        if (stage == 4'd3)
          next_write_register = 4'b0100;
        if (stage == 4'd2)
          next_write_register = 4'b1000;

        if (g_step) begin
          next_psum_stage = stage - 4'd1;
          if (last_group)
            next_psum_clear[stage - 4'd1] = 1'b1;
        end

        next_leaf = stage == 4'd1;
        next_leaf_g = stage == 4'd1 && g_step;
        next_last = stage == 4'd1 && final_leaf && leaf_frozen;
      end
    end

    if (emit_prune) begin
      next_prune = 1'b1;
      next_last = leaves_done;
    end
  end

  reg issue_start;
  reg issue_capture_first;
  reg issue_capture_second;
  reg issue_capture_frozen;
  reg issue_write_bank;
  reg [5:0] issue_write_address;
  reg issue_write_high;
  reg [3:0] issue_write_register;
  reg issue_pointer_update;
  reg [3:0] issue_pointer_stage;
  reg [8:0] issue_psum_clear;
  reg issue_leaf;
  reg issue_frozen;
  reg issue_prune;
  reg [8:0] issue_leaf_index;
  reg [7:0] issue_info_index;
  reg issue_last;

  // issue stage, which drives the memory addresses
  always @(posedge clk) begin
    if (!rst_n) begin
      chan_ren <= 1'b0;
      bank_read <= 1'b0;
      issue_start <= 1'b0;
      issue_capture_first <= 1'b0;
      issue_capture_second <= 1'b0;
      issue_capture_frozen <= 1'b0;
      issue_g <= 1'b0;
      issue_source <= 4'd0;
      issue_write_bank <= 1'b0;
      issue_write_register <= 4'd0;
      issue_pointer_update <= 1'b0;
      issue_psum_stage <= NO_STAGE;
      issue_psum_clear <= 9'd0;
      issue_leaf <= 1'b0;
      issue_leaf_g <= 1'b0;
      issue_prune <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      chan_ren <= next_chan_ren;
      bank_read <= next_bank_read;
      issue_start <= start && idle;
      issue_capture_first <= next_capture_first;
      issue_capture_second <= next_capture_second;
      issue_capture_frozen <= next_capture_frozen;
      issue_g <= next_g;
      issue_source <= next_source;
      issue_write_bank <= next_write_bank;
      issue_write_register <= next_write_register;
      issue_pointer_update <= next_pointer_update;
      issue_psum_stage <= next_psum_stage;
      issue_psum_clear <= next_psum_clear;
      issue_leaf <= next_leaf;
      issue_leaf_g <= next_leaf_g;
      issue_prune <= next_prune;
      issue_last <= next_last;
    end
    chan_raddr <= next_chan_raddr;
    bank_read_address <= next_bank_read_address;
    issue_read_stage <= {stage == 4'd8, stage == 4'd7, stage == 4'd6, stage == 4'd5, stage == 4'd4};
    issue_write_address <= next_write_address;
    issue_write_high <= next_write_high;
    issue_pointer_stage <= stage - 4'd1;
    issue_psum_group <= group[5:0];
    issue_frozen <= leaf_frozen;
    issue_leaf_index <= pruned_leaf;
    issue_info_index <= info_count;
  end

  // execute stage: bank data, processing elements, leaf and prune
  always @(posedge clk) begin
    if (!rst_n) begin
      exec_start <= 1'b0;
      exec_capture_first <= 1'b0;
      exec_capture_second <= 1'b0;
      exec_capture_frozen <= 1'b0;
      exec_write_bank <= 1'b0;
      exec_write_register <= 4'd0;
      exec_pointer_update <= 1'b0;
      exec_psum_clear <= 9'd0;
      exec_leaf <= 1'b0;
      exec_prune <= 1'b0;
      exec_last <= 1'b0;
      done_delay <= 1'b0;
      done <= 1'b0;
    end else begin
      exec_start <= issue_start;
      exec_capture_first <= issue_capture_first;
      exec_capture_second <= issue_capture_second;
      exec_capture_frozen <= issue_capture_frozen;
      exec_write_bank <= issue_write_bank;
      exec_write_register <= issue_write_register;
      exec_pointer_update <= issue_pointer_update;
      exec_psum_clear <= issue_psum_clear;
      exec_leaf <= issue_leaf;
      exec_prune <= issue_prune;
      exec_last <= issue_last;
      done_delay <= exec_last;
      done <= done_delay;
    end
    exec_write_address <= issue_write_address;
    exec_write_high <= issue_write_high;
    exec_pointer_stage <= issue_pointer_stage;
    exec_frozen <= issue_frozen;
    exec_leaf_index <= issue_leaf_index;
    exec_info_index <= issue_info_index;
  end

  always @(posedge clk) begin
    if (exec_capture_frozen)
      frozen_flags <= chan_frozen;
  end

endmodule
