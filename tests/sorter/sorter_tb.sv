module sorter_tb;

  localparam LIST_SIZE = 6;
  localparam METRIC_WIDTH = 10;
  localparam W = METRIC_WIDTH;
  localparam CANDIDATES = 2 * LIST_SIZE;
  localparam CEILING = (1 << W) - 1;
  localparam HALF_RANGE = 1 << (W - 1);
  localparam CODEWORDS = 6000;
  localparam REPORTED_MISMATCHES = 10;

  localparam IDLE = 0;
  localparam START = 1;
  localparam LEAF_F = 2;
  localparam LEAF_G = 3;
  localparam PRUNE = 4;

  localparam UNIFORM = 0;
  localparam SMALL = 1;
  localparam LARGE = 2;
  localparam SHARED = 3;
  localparam SPREAD = 4;
  localparam BOUNDARY = 5;
  localparam REGIMES = 6;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg start_init = 1'b0;
  reg leaf = 1'b0;
  reg frozen = 1'b0;
  reg prune = 1'b0;
  reg issue_leaf_g = 1'b0;
  reg [7:0] info_index = 8'd0;
  reg [LIST_SIZE*8-1:0] leaf_f = 0;
  reg [LIST_SIZE*8-1:0] leaf_g0 = 0;
  reg [LIST_SIZE*8-1:0] leaf_g1 = 0;
  reg [LIST_SIZE-1:0] leaf_partial_sum = 0;
  reg [2*LIST_SIZE-1:0] candidate_alive = 0;

  always #5 clk = !clk;

  // the ECO revision's sorter
  wire [LIST_SIZE*LIST_SIZE-1:0] copy_select;
  wire [LIST_SIZE-1:0] decision;
  wire released_tb_wen;
  wire [7:0] released_tb_waddr;
  wire [31:0] released_tb_wdata;
  wire [8*W-1:0] released_final_metric;
  wire [7:0] released_final_active;
  wire [LIST_SIZE-1:0] released_alive;

  pdec_sorter_eco1 #(
    .LIST_SIZE(LIST_SIZE),
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_released (
    .clk(clk),
    .rst_n(rst_n),
    .start_init(start_init),
    .leaf(leaf),
    .frozen(frozen),
    .prune(prune),
    .issue_leaf_g(issue_leaf_g),
    .info_index(info_index),
    .leaf_f(leaf_f),
    .leaf_g0(leaf_g0),
    .leaf_g1(leaf_g1),
    .leaf_partial_sum(leaf_partial_sum),
    .candidate_alive(candidate_alive),
    .copy_select(copy_select),
    .decision(decision),
    .tb_wen(released_tb_wen),
    .tb_waddr(released_tb_waddr),
    .tb_wdata(released_tb_wdata),
    .final_metric(released_final_metric),
    .final_active(released_final_active),
    .alive(released_alive)
  );

  // the faster grade's sorter
  wire [LIST_SIZE*LIST_SIZE-1:0] store_select;
  wire [2*LIST_SIZE*LIST_SIZE-1:0] psum_select;
  wire [LIST_SIZE*LIST_SIZE-1:0] parity_select;
  wire [2*LIST_SIZE-1:0] psum_decision;
  wire [LIST_SIZE-1:0] parity_decision;
  wire grade_tb_wen;
  wire [7:0] grade_tb_waddr;
  wire [31:0] grade_tb_wdata;
  wire [8*W-1:0] grade_final_metric;
  wire [7:0] grade_final_active;
  wire [LIST_SIZE-1:0] grade_alive;

  pdec_sorter #(
    .LIST_SIZE(LIST_SIZE),
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_grade (
    .clk(clk),
    .rst_n(rst_n),
    .start_init(start_init),
    .leaf(leaf),
    .frozen(frozen),
    .prune(prune),
    .issue_leaf_g(issue_leaf_g),
    .info_index(info_index),
    .leaf_f(leaf_f),
    .leaf_g0(leaf_g0),
    .leaf_g1(leaf_g1),
    .leaf_partial_sum(leaf_partial_sum),
    .candidate_alive(candidate_alive),
    .store_select(store_select),
    .psum_select(psum_select),
    .parity_select(parity_select),
    .psum_decision(psum_decision),
    .parity_decision(parity_decision),
    .tb_wen(grade_tb_wen),
    .tb_waddr(grade_tb_waddr),
    .tb_wdata(grade_tb_wdata),
    .final_metric(grade_final_metric),
    .final_active(grade_final_active),
    .alive(grade_alive)
  );

  // comparison
  integer cycles = 0;
  integer mismatching_cycles = 0;
  string step_name = "reset";
  int covered[string];

  function automatic string differs(input string name, input logic [127:0] grade, input logic [127:0] released);
    if (grade === released)
      return "";
    return $sformatf(" %s %0h, expected %0h;", name, grade, released);
  endfunction

  task automatic compare_outputs();
    localparam SELECTS = LIST_SIZE * LIST_SIZE;
    string report;

    report = {differs("store_select", store_select, copy_select),
              differs("psum_select low", psum_select[0 +: SELECTS], copy_select),
              differs("psum_select high", psum_select[SELECTS +: SELECTS], copy_select),
              differs("parity_select", parity_select, copy_select),
              differs("psum_decision low", psum_decision[0 +: LIST_SIZE], decision),
              differs("psum_decision high", psum_decision[LIST_SIZE +: LIST_SIZE], decision),
              differs("parity_decision", parity_decision, decision),
              differs("tb_wen", grade_tb_wen, released_tb_wen),
              differs("tb_waddr", grade_tb_waddr, released_tb_waddr),
              differs("tb_wdata", grade_tb_wdata, released_tb_wdata),
              differs("final_metric", grade_final_metric, released_final_metric),
              differs("final_active", grade_final_active, released_final_active),
              differs("alive", grade_alive, released_alive)};
    cycles = cycles + 1;
    if (report != "") begin
      mismatching_cycles = mismatching_cycles + 1;
      $error("cycle %0d, %s:%s", cycles, step_name, report);
      if (mismatching_cycles >= REPORTED_MISMATCHES)
        finish();
    end
  endtask

  // inputs change 1 ns after the edge and outputs are compared 2 ns before the next
  task automatic tick();
    #7;
    compare_outputs();
    @(posedge clk);
    #1;
  endtask

  function automatic int metric_of(input int path);
    return released_final_metric[path*W +: W];
  endfunction

  function automatic bit active_of(input int path);
    return released_final_active[path];
  endfunction

  function automatic bit [LIST_SIZE*8-1:0] random_llrs();
    return {$urandom, $urandom};
  endfunction

  // state of the codeword in hand
  int prunes = 0;
  bit checked = 1'b0;
  int regime = UNIFORM;
  int alive_rule = 0;
  bit [LIST_SIZE-1:0] spread_paths = 0;

  // one cycle of the engine's execute stage
  task automatic step(input int kind, input bit leaf_frozen, input bit [LIST_SIZE*8-1:0] llr, input bit next_g,
                      input bit crc_bit, input bit [LIST_SIZE-1:0] parent_bits);
    bit [2*LIST_SIZE-1:0] alive_next;
    bit capture;

    start_init = kind == START;
    leaf = kind == LEAF_F || kind == LEAF_G;
    prune = kind == PRUNE;
    frozen = leaf ? leaf_frozen : $urandom_range(0, 1);
    issue_leaf_g = next_g;
    info_index = prunes;
    leaf_partial_sum = $urandom;
    leaf_f = random_llrs();
    leaf_g0 = random_llrs();
    leaf_g1 = random_llrs();
    if (kind == LEAF_F)
      leaf_f = llr;
    if (kind == LEAF_G) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        if (leaf_partial_sum[path])
          leaf_g1[path*8 +: 8] = llr[path*8 +: 8];
        else
          leaf_g0[path*8 +: 8] = llr[path*8 +: 8];
      end
    end

    // candidate alive flags, registered at an information leaf as the parity unit does
    capture = leaf && !leaf_frozen;
    for (int path = 0; path < LIST_SIZE; path++) begin
      alive_next[2*path] = released_alive[path] && (!crc_bit || !parent_bits[path]);
      alive_next[2*path+1] = released_alive[path] && (!crc_bit || parent_bits[path]);
    end

    if (kind == PRUNE)
      note_prune();
    tick();

    if (capture)
      candidate_alive = alive_next;
    if (kind == PRUNE)
      prunes = prunes + 1;
  endtask

  task automatic idle(input int count, input bit next_g);
    for (int index = 0; index < count; index++)
      step(IDLE, 1'b0, 0, next_g && index == count - 1, 1'b0, 0);
  endtask

  // stimulus coverage
  task automatic note_leaf(input bit leaf_frozen, input bit [LIST_SIZE*8-1:0] llr);
    int best;

    if (leaf_frozen) begin
      covered["frozen leaves"] += 1;
      return;
    end
    covered["information leaves"] += 1;

    best = -1;
    for (int path = 0; path < LIST_SIZE; path++) begin
      int magnitude = llr[path*8 +: 7];

      if (active_of(path) && (best < 0 || metric_of(path) < metric_of(best)))
        best = path;
      if (metric_of(path) == CEILING)
        covered[active_of(path) ? "active metric at the ceiling" : "inactive metric at the ceiling"] += 1;
      if (metric_of(path) < CEILING && metric_of(path) + magnitude == CEILING)
        covered["penalty reaching the ceiling exactly"] += 1;
      if (metric_of(path) < CEILING && metric_of(path) + magnitude > CEILING)
        covered["penalty saturating past the ceiling"] += 1;
      if (llr[path*8 +: 8] == 8'h80)
        covered["negative zero"] += 1;
    end

    for (int path = 0; path < LIST_SIZE; path++) begin
      int magnitude = llr[path*8 +: 7];

      if (!active_of(path) && best >= 0 && (metric_of(path) < metric_of(best) ||
          (metric_of(path) == metric_of(best) && path < best)))
        covered["inactive path ahead of the best active"] += 1;
      for (int other = path + 1; other < LIST_SIZE; other++) begin
        int difference = metric_of(path) - metric_of(other);
        int other_magnitude = llr[other*8 +: 7];

        if (difference == 0 && active_of(path) != active_of(other))
          covered["equal metrics, activity differs"] += 1;
        if (active_of(path) == active_of(other) && (difference >= HALF_RANGE || difference <= -HALF_RANGE))
          covered[active_of(path) ? "active difference of half the range"
                                  : "inactive difference of half the range"] += 1;
        if (active_of(path) && active_of(other) && (metric_of(path) + magnitude == metric_of(other) ||
            metric_of(other) + other_magnitude == metric_of(path)))
          covered["penalized metric equal to a rival"] += 1;
        if (active_of(path) && active_of(other) && magnitude != other_magnitude &&
            metric_of(path) + magnitude == metric_of(other) + other_magnitude)
          covered["penalized metrics equal"] += 1;
      end
    end
  endtask

  task automatic note_prune();
    covered["prunes"] += 1;
    if (checked)
      covered["checked prunes"] += 1;
    if (&candidate_alive)
      covered["prunes with every candidate alive"] += 1;
    else if (candidate_alive != 0)
      covered["prunes with some candidates dead"] += 1;
    if (released_final_active[LIST_SIZE-1:0] != {LIST_SIZE{1'b1}})
      covered["prunes with inactive paths"] += 1;
  endtask

  // leaf LLRs
  function automatic int boundary_magnitude(input int path, input bit [LIST_SIZE*8-1:0] chosen);
    int other;
    int target;

    other = $urandom_range(0, LIST_SIZE - 1);
    case ($urandom_range(0, 5))
      0: target = CEILING - metric_of(path);
      1: target = metric_of(other) - metric_of(path);
      2: target = other < path ? metric_of(other) + chosen[other*8 +: 7] - metric_of(path) : 0;
      3: target = metric_of(other) + HALF_RANGE - metric_of(path);
      4: target = 0;
      default: target = $urandom_range(0, 127);
    endcase
    target = target + $urandom_range(0, 2) - 1;
    if (target < 0 || target > 127)
      target = $urandom_range(0, 127);
    return target;
  endfunction

  function automatic bit [LIST_SIZE*8-1:0] leaf_llrs(input bit leaf_frozen);
    bit [LIST_SIZE*8-1:0] llr;
    int rule;
    bit [7:0] shared;

    rule = $urandom_range(0, 9) < 7 ? regime : $urandom_range(0, REGIMES - 1);
    shared = $urandom;
    for (int path = 0; path < LIST_SIZE; path++) begin
      bit sign = $urandom_range(0, 1);
      int magnitude;

      case (rule)
        SMALL: magnitude = $urandom_range(0, 3);
        LARGE: magnitude = $urandom_range(96, 127);
        SHARED: magnitude = shared[6:0];
        SPREAD: magnitude = spread_paths[path] ? $urandom_range(112, 127) : $urandom_range(0, 15);
        BOUNDARY: magnitude = boundary_magnitude(path, llr);
        default: magnitude = $urandom_range(0, 127);
      endcase
      if (rule == SHARED)
        sign = $urandom_range(0, 4) == 0 ? !shared[7] : shared[7];
      if (rule == SPREAD && leaf_frozen)
        sign = spread_paths[path];
      llr[path*8 +: 8] = {sign, magnitude[6:0]};
    end
    return llr;
  endfunction

  function automatic bit [LIST_SIZE-1:0] parent_bits_for(input bit [LIST_SIZE*8-1:0] llr);
    bit [LIST_SIZE-1:0] signs;

    for (int path = 0; path < LIST_SIZE; path++)
      signs[path] = llr[path*8+7];
    case (alive_rule)
      0: return $urandom;
      1: return signs;
      2: return ~signs;
      3: return 0;
      default: return {LIST_SIZE{1'b1}};
    endcase
  endfunction

  // a step takes one cycle below stage 4 and 2^(s-3) from stage 4 up, the root two more, and stage 5 a stall after it
  function automatic int stage_cycles(input int stage, input int log2n);
    int count;

    count = stage < 4 ? 1 : 1 << (stage - 3);
    if (stage == log2n)
      count = count + 2;
    if (stage == 5)
      count = count + 1;
    return count;
  endfunction

  function automatic int descent_cycles(input int top_stage, input int log2n);
    int count = 0;

    for (int stage = top_stage; stage >= 2; stage--)
      count = count + stage_cycles(stage, log2n);
    return count;
  endfunction

  typedef struct {
    int kind;
    bit frozen;
  } operation_t;

  // one codeword as the sequencer issues it
  task automatic codeword(input int number, input int log2n, input int density, input bit reset_inside);
    operation_t operations[$];
    operation_t operation;
    int leaves = 1 << log2n;
    int information = 0;
    int reset_at;
    int stop_left = -1;
    bit [LIST_SIZE*8-1:0] llr;
    bit crc_bit;
    bit [LIST_SIZE-1:0] parent_bits;

    operation.kind = START;
    operation.frozen = 1'b0;
    operations.push_back(operation);
    operation.kind = IDLE;
    repeat (descent_cycles(log2n, log2n) + (checked ? $urandom_range(0, 30) : 0))
      operations.push_back(operation);

    for (int index = 0; index < leaves; index++) begin
      bit information_leaf = information < 164 && $urandom_range(0, 99) < density * $countones(index) / log2n;

      if (information_leaf && checked)
        repeat ($urandom_range(0, 2))
          operations.push_back(operation);
      operation.kind = index[0] ? LEAF_G : LEAF_F;
      operation.frozen = !information_leaf;
      operations.push_back(operation);
      operation.frozen = 1'b0;
      if (information_leaf) begin
        information = information + 1;
        operation.kind = PRUNE;
        operations.push_back(operation);
      end
      operation.kind = IDLE;
      if (index[0] && index < leaves - 1)
        repeat (descent_cycles($clog2(((index + 1) & ~index)) + 1, log2n))
          operations.push_back(operation);
    end

    reset_at = reset_inside ? $urandom_range(1, operations.size() - 1) : -1;
    prunes = 0;
    for (int index = 0; index < operations.size(); index++) begin
      bit next_g = index + 1 < operations.size() && operations[index+1].kind == LEAF_G;
      int kind = operations[index].kind;

      // a stopped codeword's issued leaves still run, and its prunes are dropped
      if (stop_left == 0)
        break;
      if (stop_left > 0) begin
        stop_left = stop_left - 1;
        if (kind == PRUNE)
          kind = IDLE;
      end

      if (index == reset_at) begin
        covered["core resets inside a codeword"] += 1;
        step_name = $sformatf("codeword %0d, core reset", number);
        rst_n = 1'b0;
        step(kind, operations[index].frozen, random_llrs(), 1'b0, 1'b0, 0);
        idle($urandom_range(0, 2), 1'b0);
        rst_n = 1'b1;
        return;
      end

      step_name = $sformatf("codeword %0d, step %0d", number, index);
      llr = random_llrs();
      crc_bit = 1'b0;
      parent_bits = 0;
      if (kind == LEAF_F || kind == LEAF_G) begin
        llr = leaf_llrs(operations[index].frozen);
        note_leaf(operations[index].frozen, llr);
        crc_bit = checked && $urandom_range(0, 3) == 0;
        parent_bits = parent_bits_for(llr);
        if (kind == LEAF_G)
          covered["information leaves on g"] += !operations[index].frozen;
      end
      step(kind, operations[index].frozen, llr, next_g, crc_bit, parent_bits);

      if (kind == PRUNE && checked && stop_left < 0 &&
          (released_alive & released_final_active[LIST_SIZE-1:0]) == 0) begin
        covered["early stops"] += 1;
        stop_left = 3;
      end
    end
    covered["codewords"] += 1;
  endtask

  // a leaf pair with its prunes
  task automatic leaf_pair(input bit frozen_f, input bit [LIST_SIZE*8-1:0] llr_f, input bit frozen_g,
                           input bit [LIST_SIZE*8-1:0] llr_g);
    note_leaf(frozen_f, llr_f);
    step(LEAF_F, frozen_f, llr_f, frozen_f, 1'b0, 0);
    if (!frozen_f)
      step(PRUNE, 1'b0, random_llrs(), 1'b1, 1'b0, 0);
    note_leaf(frozen_g, llr_g);
    step(LEAF_G, frozen_g, llr_g, 1'b0, 1'b0, 0);
    if (!frozen_g)
      step(PRUNE, 1'b0, random_llrs(), 1'b0, 1'b0, 0);
    idle(1, 1'b0);
  endtask

  function automatic bit [LIST_SIZE*8-1:0] same_llrs(input bit sign, input int magnitude);
    bit [LIST_SIZE*8-1:0] llr;

    for (int path = 0; path < LIST_SIZE; path++)
      llr[path*8 +: 8] = {sign, magnitude[6:0]};
    return llr;
  endfunction

  task automatic start_codeword(input string name);
    step_name = name;
    checked = 1'b0;
    prunes = 0;
    step(START, 1'b0, 0, 1'b0, 1'b0, 0);
    idle(descent_cycles(5, 5), 1'b0);
  endtask

  // every slot active, all metrics 0
  task automatic fill_list();
    leaf_pair(1'b0, same_llrs(1'b0, 0), 1'b0, same_llrs(1'b0, 0));
    leaf_pair(1'b0, same_llrs(1'b0, 0), 1'b1, same_llrs(1'b0, 0));
  endtask

  // frozen leaves whose penalties raise each metric to its target, or to the ceiling
  task automatic raise_metrics(input int target[LIST_SIZE]);
    for (int round = 0; round < 2 * (CEILING / 127 + 1); round++) begin
      bit [LIST_SIZE*8-1:0] llr;
      bit [LIST_SIZE*8-1:0] next;
      int missing;

      for (int path = 0; path < LIST_SIZE; path++) begin
        missing = target[path] - metric_of(path);
        llr[path*8 +: 8] = missing <= 0 ? {1'b0, 7'($urandom)} : {1'b1, 7'(missing > 127 ? 127 : missing)};
      end
      note_leaf(1'b1, llr);
      step(round[0] ? LEAF_G : LEAF_F, 1'b1, llr, !round[0], 1'b0, 0);
      if (round[0])
        idle(1, 1'b0);
    end
  endtask

  // directed cases
  task automatic directed();
    int base[LIST_SIZE];
    int target[LIST_SIZE];
    int headroom[7] = '{0, 1, 2, 63, 126, 127, 128};
    bit [LIST_SIZE*8-1:0] llr;

    // equal metrics with different activity, the candidates of one path tied or not
    for (int sign = 0; sign < 2; sign++) begin
      foreach (headroom[index]) begin
        start_codeword($sformatf("equal metrics, sign %0d, magnitude %0d", sign, headroom[index] % 128));
        repeat (2)
          leaf_pair(1'b0, same_llrs(sign, headroom[index] % 128), 1'b0, same_llrs(!sign, headroom[index] % 128));
      end
    end

    // metrics at and near the ceiling, with penalties that reach it exactly, miss it by one or pass it
    foreach (headroom[index]) begin
      start_codeword($sformatf("ceiling, headroom %0d", headroom[index]));
      fill_list();
      for (int round = 0; round < 4; round++) begin
        base = '{0, CEILING, CEILING - headroom[index], CEILING - headroom[index], CEILING - headroom[index] + 1,
                 CEILING - headroom[index] - 1};
        for (int path = 0; path < LIST_SIZE; path++)
          target[path] = base[(path + round) % LIST_SIZE] > CEILING ? CEILING : base[(path + round) % LIST_SIZE];
        raise_metrics(target);
        for (int path = 0; path < LIST_SIZE; path++) begin
          int magnitude = headroom[index] + $urandom_range(0, 2) - 1;

          llr[path*8 +: 8] = {1'($urandom), 7'(magnitude < 0 ? 0 : magnitude > 127 ? 127 : magnitude)};
        end
        leaf_pair(1'b0, llr, 1'b0, leaf_llrs(1'b0));
      end
    end

    // differences of half the metric range and more, between active paths and between inactive ones
    for (int round = 0; round < 8; round++) begin
      start_codeword($sformatf("large differences %0d", round));
      if (round[0])
        fill_list();
      base = '{0, HALF_RANGE - 1, HALF_RANGE, HALF_RANGE + 1, CEILING, HALF_RANGE + 64};
      target[0] = 0;
      for (int path = 1; path < LIST_SIZE; path++)
        target[path] = base[1 + (path + round) % (LIST_SIZE - 1)];
      raise_metrics(target);
      regime = round < 4 ? SMALL : UNIFORM;
      leaf_pair(1'b0, leaf_llrs(1'b0), 1'b0, leaf_llrs(1'b0));
    end

    // inactive paths below the best active one
    for (int round = 0; round < 8; round++) begin
      start_codeword($sformatf("inactive below active %0d", round));
      target = '{20 + round, 0, round, 20 + round, HALF_RANGE, 0};
      raise_metrics(target);
      regime = UNIFORM;
      leaf_pair(1'b0, leaf_llrs(1'b0), 1'b0, leaf_llrs(1'b0));
    end

    // every pattern of parity bits at a checked prune of a full list
    for (int pattern = 0; pattern < 1 << LIST_SIZE; pattern++) begin
      start_codeword($sformatf("alive pattern %0d", pattern));
      fill_list();
      checked = 1'b1;
      regime = pattern[0] ? SMALL : UNIFORM;
      llr = leaf_llrs(1'b0);
      note_leaf(1'b0, llr);
      step(LEAF_F, 1'b0, llr, 1'b0, 1'b1, pattern);
      step(PRUNE, 1'b0, random_llrs(), 1'b1, 1'b0, 0);
      step(LEAF_G, 1'b1, leaf_llrs(1'b1), 1'b0, 1'b0, 0);
      idle(2, 1'b0);
    end
  endtask

  task automatic finish();
    string missing = "";

    foreach (covered[name]) begin
      if (covered[name] == 0)
        missing = {missing, " ", name, ";"};
      $display("covered %0d: %s", covered[name], name);
    end
    if (mismatching_cycles != 0)
      $error("SORTER FAIL: %0d mismatching cycles in %0d compared", mismatching_cycles, cycles);
    else if (missing != "")
      $error("SORTER FAIL: the stimulus never reached:%s", missing);
    else
      $display("SORTER PASS: %0d cycles compared, every output equal", cycles);
    $finish;
  endtask

  initial begin
    static string goals[] = '{"codewords", "frozen leaves", "information leaves", "information leaves on g", "prunes",
                       "checked prunes", "early stops", "core resets inside a codeword",
                       "prunes with every candidate alive", "prunes with some candidates dead",
                       "prunes with inactive paths", "active metric at the ceiling",
                       "inactive metric at the ceiling", "penalty reaching the ceiling exactly",
                       "penalty saturating past the ceiling", "negative zero", "inactive path ahead of the best active",
                       "equal metrics, activity differs", "active difference of half the range",
                       "inactive difference of half the range", "penalized metric equal to a rival",
                       "penalized metrics equal"};

    foreach (goals[index])
      covered[goals[index]] = 0;

    // reset
    @(posedge clk);
    #1;
    idle(3, 1'b0);
    rst_n = 1'b1;
    idle(2, 1'b0);

    directed();

    for (int number = 0; number < CODEWORDS; number++) begin
      int log2n;
      int density;

      log2n = $urandom_range(0, 3) == 0 ? $urandom_range(8, 9) : $urandom_range(5, 7);
      density = $urandom_range(1, 4) * 25;
      checked = $urandom_range(0, 1);
      regime = $urandom_range(0, REGIMES - 1);
      alive_rule = $urandom_range(0, 4);
      spread_paths = $urandom;
      codeword(number, log2n, density, $urandom_range(0, 19) == 0);
      idle($urandom_range(1, 4), 1'b0);
    end

    finish();
  end

endmodule
