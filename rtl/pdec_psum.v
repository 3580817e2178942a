module pdec_psum #(
  parameter LIST_SIZE = 8
) (
  input clk,
  input scan_en,

  input start_init,
  input [3:0] log2n,

  input prune,
  input [LIST_SIZE*LIST_SIZE-1:0] copy_select,
  input [LIST_SIZE-1:0] decision,
  input [8:0] leaf_index,
  input [8:0] clear,

  input [3:0] issue_read_stage,
  input [5:0] issue_read_group,
  output [LIST_SIZE*4-1:0] partial_sums,
  output [LIST_SIZE*2-1:0] stage2_partial_sums,
  output [LIST_SIZE-1:0] leaf_partial_sum
);

  // stage s of a path occupies bits [2^(s+1)-2 : 2^s-1]
  localparam BITS = 511;

  genvar path;
  genvar stage;
  genvar position;
  genvar unit;

  // bits of the open left subtrees that the decision of the leaf flips
  wire [BITS-1:0] update_mask;

  generate
    for (stage = 0; stage < 9; stage = stage + 1) begin : g_mask
      for (position = 0; position < (1 << stage); position = position + 1) begin : g_position
        assign update_mask[(1 << stage) - 1 + position] = (log2n > stage) && !leaf_index[stage] && ((position & ~leaf_index) == 0);
      end
    end
  endgenerate

  wire [LIST_SIZE*BITS-1:0] psum;
  reg [LIST_SIZE*BITS-1:0] psum_next;
  integer target;
  integer parent;

  // copy from the parent and flip by the decision (zero when clearing)
  always @* begin
    psum_next = {LIST_SIZE*BITS{1'b0}};
    for (target = 0; target < LIST_SIZE; target = target + 1) begin
      for (parent = 0; parent < LIST_SIZE; parent = parent + 1) begin
        psum_next[target*BITS +: BITS] = psum_next[target*BITS +: BITS] | ({BITS{copy_select[target*LIST_SIZE+parent]}} & psum[parent*BITS +: BITS]);
      end
      psum_next[target*BITS +: BITS] = psum_next[target*BITS +: BITS] ^ ({BITS{decision[target]}} & update_mask);
    end
  end

  wire [8:0] stage_enable = clear | {9{prune | start_init}};

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_path
      // stages 0 to 2 (7 bits) on enables
      reg [6:0] small_stages;

      always @(posedge clk) begin
        if (stage_enable[0])
          small_stages[0] <= psum_next[path*BITS];
        if (stage_enable[1])
          small_stages[2:1] <= psum_next[path*BITS+1 +: 2];
        if (stage_enable[2])
          small_stages[6:3] <= psum_next[path*BITS+3 +: 4];
      end

      assign psum[path*BITS +: 7] = small_stages;

      // stages 3 to 8 on clock gates
      for (stage = 3; stage < 9; stage = stage + 1) begin : g_stage
        wire stage_clock;
        reg [(1 << stage)-1:0] stage_bits;

        pdec_clock_gate u_gate (
          .clk(clk),
          .enable(stage_enable[stage]),
          .scan_en(scan_en),
          .gated_clk(stage_clock)
        );

        always @(posedge stage_clock) begin
          stage_bits <= psum_next[path*BITS+(1 << stage)-1 +: (1 << stage)];
        end

        assign psum[path*BITS+(1 << stage)-1 +: (1 << stage)] = stage_bits;
      end
    end
  endgenerate

  // read port, in which group c of stage s gives bit 4c+k to element k
  localparam ENTRIES = 127;
  wire [ENTRIES-1:0] next_group_hot;
  reg [ENTRIES-1:0] group_hot;

  generate
    for (stage = 2; stage < 9; stage = stage + 1) begin : g_read
      localparam GROUPS = (stage < 3) ? 1 : (1 << (stage - 2));
      localparam FIRST = (stage < 3) ? 0 : (1 << (stage - 2)) - 1;
      for (position = 0; position < GROUPS; position = position + 1) begin : g_group
        assign next_group_hot[FIRST+position] = issue_read_stage == stage && issue_read_group == position;
      end
    end
  endgenerate

  always @(posedge clk) begin
    group_hot <= next_group_hot;
  end

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_read_path
      for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
        wire [ENTRIES-1:0] terms;

        for (stage = 2; stage < 9; stage = stage + 1) begin : g_stage
          localparam GROUPS = (stage < 3) ? 1 : (1 << (stage - 2));
          localparam FIRST = (stage < 3) ? 0 : (1 << (stage - 2)) - 1;
          for (position = 0; position < GROUPS; position = position + 1) begin : g_group
            assign terms[FIRST+position] = group_hot[FIRST+position] & psum[path*BITS+(1 << stage)-1+position*4+unit];
          end
        end

        assign partial_sums[path*4+unit] = |terms;
      end
    end
  endgenerate

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_leaf
      assign leaf_partial_sum[path] = psum[path*BITS];
      assign stage2_partial_sums[path*2 +: 2] = psum[path*BITS+1 +: 2];
    end
  endgenerate

endmodule
