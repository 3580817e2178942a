module pdec_sorter #(
  parameter LIST_SIZE = 8,
  parameter METRIC_WIDTH = 10
) (
  input clk,
  input rst_n,

  input start_init,
  input leaf,
  input frozen,
  input prune,
  input issue_leaf_g,
  input [7:0] info_index,
  input [LIST_SIZE*8-1:0] leaf_f,
  input [LIST_SIZE*8-1:0] leaf_g0,
  input [LIST_SIZE*8-1:0] leaf_g1,
  input [LIST_SIZE-1:0] leaf_partial_sum,

  output reg [LIST_SIZE*LIST_SIZE-1:0] copy_select,
  output reg [LIST_SIZE-1:0] decision,

  output reg tb_wen,
  output reg [7:0] tb_waddr,
  output reg [31:0] tb_wdata,

  output [8*METRIC_WIDTH-1:0] final_metric,
  output [7:0] final_active
);

  localparam W = METRIC_WIDTH;
  localparam CANDIDATES = 2 * LIST_SIZE;
  localparam PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  // position of the pair (first, second), first < second, in the comparison register
  function integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * (2 * CANDIDATES - first - 1) / 2 + second - first - 1;
    end
  endfunction

  reg [LIST_SIZE*W-1:0] metric;
  reg [LIST_SIZE-1:0] active;
  reg [LIST_SIZE*W-1:0] penalized;
  reg [LIST_SIZE-1:0] leaf_sign;
  reg [PAIRS-1:0] precedes;

  genvar path;
  genvar other;
  genvar first_bit;
  genvar second_bit;

  // leaf LLR (f for an even leaf, otherwise g as the previous decision chooses)
  wire [LIST_SIZE*8-1:0] leaf_llr;
  reg [LIST_SIZE-1:0] leaf_g;

  // a copy of the leaf select for each path
  always @(posedge clk) begin
    if (!rst_n)
      leaf_g <= {LIST_SIZE{1'b0}};
    else
      leaf_g <= {LIST_SIZE{issue_leaf_g}};
  end

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_leaf
      wire [7:0] g_value = leaf_partial_sum[path] ? leaf_g1[path*8 +: 8] : leaf_g0[path*8 +: 8];
      assign leaf_llr[path*8 +: 8] = leaf_g[path] ? g_value : leaf_f[path*8 +: 8];
    end
  endgenerate

  // the candidate whose decision disagrees with the sign pays the magnitude
  wire [LIST_SIZE-1:0] sign_now;
  wire [LIST_SIZE*7-1:0] magnitude_now;
  wire [LIST_SIZE*W-1:0] penalized_now;
  wire [LIST_SIZE-1:0] saturates;
  wire [LIST_SIZE-1:0] ceiling;
  wire [PAIRS-1:0] precedes_now;

  generate
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_penalty
      wire [W-1:0] path_metric = metric[path*W +: W];
      wire [6:0] magnitude = leaf_llr[path*8 +: 7];
      wire [W:0] sum = {1'b0, path_metric} + {{(W-6){1'b0}}, magnitude};
      wire [W-1:0] headroom = ~path_metric;

      assign sign_now[path] = leaf_llr[path*8+7];
      assign magnitude_now[path*7 +: 7] = magnitude;
      assign penalized_now[path*W +: W] = sum[W] ? {W{1'b1}} : sum[W-1:0];
      assign saturates[path] = headroom[W-1:7] == 0 && magnitude >= headroom[6:0];
      assign ceiling[path] = &path_metric;
    end

    // the comparisons of the prune, made a cycle early
    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_first
      wire [6:0] magnitude_p = magnitude_now[path*7 +: 7];

      assign precedes_now[pair_index(2*path, 2*path+1)] = !sign_now[path] || magnitude_p == 7'd0 || ceiling[path];

      for (other = path + 1; other < LIST_SIZE; other = other + 1) begin : g_second
        wire [W-1:0] good_p = metric[path*W +: W];
        wire [W-1:0] good_q = metric[other*W +: W];
        wire [6:0] magnitude_q = magnitude_now[other*7 +: 7];

        // metric differences settle early, so only short compares follow the leaf magnitudes
        wire [W:0] ahead = {1'b0, good_q} - {1'b0, good_p};
        wire [W-1:0] behind = good_p - good_q;
        wire [W+1:0] gap = {{(W-5){1'b0}}, magnitude_p} - {{(W-5){1'b0}}, magnitude_q};
        wire [W+1:0] ahead_wide = {ahead[W], ahead};

        wire good_good = !ahead[W];
        wire good_bad = saturates[other] || !ahead[W] || (behind[W-1:7] == 0 && behind[6:0] <= magnitude_q);
        wire bad_good = ceiling[other] || (!saturates[path] && !ahead[W] && (ahead[W-1:7] != 0 || magnitude_p <= ahead[6:0]));
        wire bad_bad = saturates[other] || (!saturates[path] && {~gap[W+1], gap[W:0]} <= {~ahead_wide[W+1], ahead_wide[W:0]});
        wire first_ahead = active[path] && !active[other];
        wire same_activity = active[path] == active[other];

        for (first_bit = 0; first_bit < 2; first_bit = first_bit + 1) begin : g_u
          for (second_bit = 0; second_bit < 2; second_bit = second_bit + 1) begin : g_v
            wire first_good = sign_now[path] == first_bit;
            wire second_good = sign_now[other] == second_bit;
            wire no_greater = first_good ? (second_good ? good_good : good_bad) : (second_good ? bad_good : bad_bad);
            assign precedes_now[pair_index(2*path+first_bit, 2*other+second_bit)] = first_ahead || (same_activity && no_greater);
          end
        end
      end
    end
  endgenerate

  // The survivor of rank 0 is the good candidate of the best active path, so its metric
  // is known before the leaf. It is registered for the renormalization.
  wire [8*W-1:0] metric_padded = metric;
  wire [7:0] active_padded = active;
  reg [8*W-1:0] floor_tree;
  reg [W-1:0] floor;
  integer level;
  integer node;

  always @* begin
    for (node = 0; node < 8; node = node + 1) begin
      floor_tree[node*W +: W] = active_padded[node] ? metric_padded[node*W +: W] : {W{1'b1}};
    end
    for (level = 4; level > 0; level = level / 2) begin
      for (node = 0; node < level; node = node + 1) begin
        if (floor_tree[2*node*W +: W] <= floor_tree[(2*node+1)*W +: W])
          floor_tree[node*W +: W] = floor_tree[2*node*W +: W];
        else
          floor_tree[node*W +: W] = floor_tree[(2*node+1)*W +: W];
      end
    end
  end

  // prune ranking, in which survivor r is the candidate of rank r
  reg [CANDIDATES*W-1:0] candidate_metric;
  reg [CANDIDATES-1:0] candidate_active;
  reg [CANDIDATES*4-1:0] rank;
  reg [LIST_SIZE*CANDIDATES-1:0] hit;
  reg [LIST_SIZE*W-1:0] selected_metric;
  reg [LIST_SIZE-1:0] selected_active;
  reg [LIST_SIZE*3-1:0] parent;
  integer candidate;
  integer rival;
  integer slot;
  integer source;

  always @* begin
    for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
      source = candidate / 2;
      if (candidate[0] == leaf_sign[source])
        candidate_metric[candidate*W +: W] = metric[source*W +: W] - floor;
      else
        candidate_metric[candidate*W +: W] = penalized[source*W +: W] - floor;
      candidate_active[candidate] = active[source];

      rank[candidate*4 +: 4] = 4'd0;
      for (rival = 0; rival < CANDIDATES; rival = rival + 1) begin
        if (rival < candidate)
          rank[candidate*4 +: 4] = rank[candidate*4 +: 4] + {3'd0, precedes[pair_index(rival, candidate)]};
        if (rival > candidate)
          rank[candidate*4 +: 4] = rank[candidate*4 +: 4] + {3'd0, !precedes[pair_index(candidate, rival)]};
      end
    end

    for (slot = 0; slot < LIST_SIZE; slot = slot + 1) begin
      for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
        hit[slot*CANDIDATES+candidate] = rank[candidate*4 +: 4] == slot[3:0];
      end
    end

    copy_select = {LIST_SIZE*LIST_SIZE{1'b0}};
    decision = {LIST_SIZE{1'b0}};
    selected_metric = {LIST_SIZE*W{1'b0}};
    selected_active = {LIST_SIZE{1'b0}};
    parent = {LIST_SIZE*3{1'b0}};
    for (slot = 0; slot < LIST_SIZE; slot = slot + 1) begin
      for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
        source = candidate / 2;
        copy_select[slot*LIST_SIZE+source] = copy_select[slot*LIST_SIZE+source] | (prune & hit[slot*CANDIDATES+candidate]);
        if (candidate[0])
          decision[slot] = decision[slot] | (prune & hit[slot*CANDIDATES+candidate]);
        selected_metric[slot*W +: W] = selected_metric[slot*W +: W] | ({W{hit[slot*CANDIDATES+candidate]}} & candidate_metric[candidate*W +: W]);
        selected_active[slot] = selected_active[slot] | (hit[slot*CANDIDATES+candidate] & candidate_active[candidate]);
        parent[slot*3 +: 3] = parent[slot*3 +: 3] | ({3{hit[slot*CANDIDATES+candidate]}} & source[2:0]);
      end
    end
  end

  // metrics, renormalized to the survivor of rank 0
  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      metric <= {LIST_SIZE*W{1'b0}};
      active <= {LIST_SIZE{1'b0}};
    end else if (start_init) begin
      metric <= {LIST_SIZE*W{1'b0}};
      active <= {{(LIST_SIZE-1){1'b0}}, 1'b1};
    end else if (prune) begin
      for (index = 0; index < LIST_SIZE; index = index + 1) begin
        metric[index*W +: W] <= selected_metric[index*W +: W];
      end
      active <= selected_active;
    end else if (leaf && frozen) begin
      for (index = 0; index < LIST_SIZE; index = index + 1) begin
        if (sign_now[index])
          metric[index*W +: W] <= penalized_now[index*W +: W];
      end
    end
  end

  always @(posedge clk) begin
    if (leaf && !frozen) begin
      penalized <= penalized_now;
      leaf_sign <= sign_now;
      floor <= floor_tree[0 +: W];
      precedes <= precedes_now;
    end
  end

  // traceback word with the parent and decision of each survivor
  integer tb_slot;

  always @(posedge clk) begin
    if (!rst_n)
      tb_wen <= 1'b0;
    else
      tb_wen <= prune;
    if (prune) begin
      tb_waddr <= info_index;
      tb_wdata <= 32'd0;
      for (tb_slot = 0; tb_slot < LIST_SIZE; tb_slot = tb_slot + 1) begin
        tb_wdata[tb_slot*4 +: 4] <= {parent[tb_slot*3 +: 3], decision[tb_slot]};
      end
    end
  end

  // slots past the list size read zero
  assign final_metric = metric_padded;
  assign final_active = active_padded;

endmodule
