int result_wait_limit = 40000;
bit expect_in_ready_low = 1'b0;

always @(clk_sample) begin
  if (expect_in_ready_low && in_ready !== 1'b0) fail("in_ready rose before the configuration arrived");
end

// between edges, away from the sampling point
task automatic between_edges();
  @(posedge clk);
  #(period_ns * 0.3);
endtask

task automatic release_resets();
  wait_apb_cycles(2);
  apb_presetn = 1'b1;
  between_edges();
  rst_n = 1'b1;
endtask

task automatic wait_in_ready(int limit);
  int start = cycle;

  while (in_ready !== 1'b1) begin
    @(negedge clk);
    if (cycle - start > limit) fail($sformatf("in_ready still low %0d cycles after reset", limit));
  end
endtask

task automatic check_totals();
  if (!totals_given) fail("case file has no T line");
  for (int i = 0; i < 5; i++) begin
    if (count[i] != total_count[i])
      fail($sformatf("count %0d is %0d, the case file expects %0d", i, count[i], total_count[i]));
  end
endtask

task automatic finish_traffic();
  wait_results(result_wait_limit);
  check_quiet(64);
  check_counters();
endtask

task automatic report_latency();
  if (bound_checks == 0) fail("no codeword at N = 512, K = 164 was timed with out_ready high");
  $display("FIGURE latency_cycles %0d", worst_latency);
endtask

task automatic run_workload();
  load_cases("workload");
  send_all();
  finish_traffic();
  check_totals();
  if (worst_interval < 0) fail("fewer than two back-to-back results at N = 512, K = 164");
  $display("FIGURE interval_cycles %0d", worst_interval);
  report_latency();
endtask

task automatic run_paced();
  int start;

  load_cases("paced");
  beat_spacing = 36;
  start = cycle;
  for (int item = 0; item < item_count; item++) begin
    while (cycle - start < 2300 * item) @(negedge clk);
    send_items(item, item);
  end
  finish_traffic();
  check_totals();
  report_latency();
endtask

task automatic run_cases(string name, int gap_percent, int ready_percent);
  load_cases(name);
  input_gap_percent = gap_percent;
  out_ready_percent = ready_percent;
  counter_polling = 1'b1;
  fork
    begin
      send_all();
      wait_results(result_wait_limit);
      counter_polling = 1'b0;
    end
    poll_counters();
  join
  finish_traffic();
  check_totals();
endtask

task automatic run_header_errors();
  int shortest = -1;
  int cut = -1;
  int small_first = -1;
  int small_second = -1;
  int beats;

  run_cases("header_errors", 0, 100);

  // again with results stalled, so errors queue behind decodings
  out_ready_percent = 25;
  send_all();
  finish_traffic();
  for (int i = 0; i < 5; i++) begin
    if (count[i] != 2 * total_count[i]) fail($sformatf("count %0d after two passes is %0d", i, count[i]));
  end

  // with two entries taken, one beat ends two codewords and the queue is full
  for (int item = 0; item < item_count; item++) begin
    if (!item_stray[item] && drops_later_beats(item) && (shortest < 0 || item_beats[item] < item_beats[shortest]))
      shortest = item;
    if (item + 1 < item_count && !item_stray[item] && cut_short(item) && drops_later_beats(item + 1) &&
        item_beats[item + 1] == 1)
      cut = item;
  end
  if (shortest < 0 || cut < 0) fail("case file lacks a one-beat header error after a codeword cut short");
  out_ready_hold = 1'b1;
  fork
    begin
      send_items(shortest, shortest);
      send_items(shortest, shortest);
      send_items(cut, cut + 1);
      send_items(shortest, shortest);
    end
    begin
      wait_cycles(300);
      if (results_open != 4) fail($sformatf("%0d results queued behind a stalled output, expected 4", results_open));
      beats = beats_taken;
      wait_cycles(20);
      if (beats_taken != beats) fail("beats taken with the result queue full");
      out_ready_hold = 1'b0;
    end
  join
  finish_traffic();

  // a first beat that cuts a codeword short leaves one entry free, so the next beat must wait
  for (int item = 0; item < item_count && small_second < 0; item++) begin
    if (!item_stray[item] && code_of(item) == CODE_DECODED && item_log2n[item] == 5) begin
      if (small_first < 0) small_first = item;
      else small_second = item;
    end
  end
  if (small_second < 0) fail("case file lacks two decoded codewords at N = 32");
  cut_beats[small_first] = 2;
  cut_beats[small_second] = 1;
  out_ready_hold = 1'b1;
  fork
    begin
      send_items(shortest, shortest);
      send_items(shortest, shortest);
      send_items(small_first, small_first);
      send_items(small_second, small_second);
      send_items(cut + 1, cut + 1);
    end
    begin
      wait_cycles(300);
      if (results_open != 3) fail($sformatf("%0d results queued behind a stalled output, expected 3", results_open));
      out_ready_hold = 1'b0;
    end
  join
  finish_traffic();
  cut_beats[small_first] = 0;
  cut_beats[small_second] = 0;

  // enough results to wrap the sequence number
  out_ready_percent = 70;
  for (int i = 0; i < 260; i++) send_items(shortest, shortest);
  finish_traffic();
endtask

task automatic run_backpressure();
  int beats;

  load_cases("backpressure");
  out_ready_hold = 1'b1;
  fork
    send_all();
    begin
      wait_cycles(6000);
      if (!input_busy) fail("input was never held back while results were stalled");
      beats = beats_taken;
      wait_cycles(200);
      if (beats_taken != beats) fail("beats still taken after the result queue had filled");
      out_ready_hold = 1'b0;
      out_ready_percent = 50;
    end
  join
  finish_traffic();
  check_totals();
endtask

task automatic wait_update_done();
  int polls = 0;

  do begin
    apb_access(1'b0, ADDR_STATUS, 32'h0);
    check_response(1'b0, ADDR_STATUS, apb_data & 32'h3, 1'b0);
    polls++;
    if (polls > 20) fail("configuration update still in flight after 20 reads of STATUS");
  end while (apb_data[1]);
endtask

task automatic reset_sequence();
  // core reset between edges while a beat is offered
  fork
    send_items(0, 0);
    begin
      while (beats_taken < 20) @(negedge clk);
      between_edges();
      if (in_valid !== 1'b1 || in_ready !== 1'b1) fail("no beat on offer for the mid-codeword reset");
      rst_n = 1'b0;
    end
  join
  if (!input_aborted) fail("mid-codeword reset missed the codeword");
  wait_cycles(6);

  // a beat and a counter read in the first cycle after the reset ends. the APB side can see
  // so short a reset late and end the read with pslverr, so either ending must give 0
  between_edges();
  rst_n = 1'b1;
  @(negedge clk);
  fork
    send_items(1, 1);
    begin
      @(negedge apb_pclk);
      apb_setup(1'b0, ADDR_CNT_DECODED, 32'h0);
      apb_complete();
      if (apb_data !== 32'h0) fail($sformatf("counter read just after a core reset gave %08h", apb_data));
    end
  join
  finish_traffic();

  // core reset between edges while a result word is on offer
  fork
    send_items(2, 2);
    begin
      int words = words_taken;
      while (words_taken == words) @(negedge clk);
      out_ready_hold = 1'b1;
      while (out_valid !== 1'b1) @(negedge clk);
      between_edges();
      rst_n = 1'b0;
    end
  join
  out_ready_hold = 1'b0;
  wait_cycles(6);

  // core waits for the configuration from an APB side in reset
  between_edges();
  apb_presetn = 1'b0;
  wait_cycles(4);
  between_edges();
  rst_n = 1'b1;
  expect_in_ready_low = 1'b1;
  fork
    send_items(3, 3);
    begin
      wait_cycles(400);
      expect_in_ready_low = 1'b0;
      @(negedge apb_pclk);
      apb_presetn = 1'b1;
      apb_setup(1'b0, ADDR_ID, 32'h0);
      apb_complete();
      if (apb_error !== 1'b0 || apb_data !== ID_VALUE) fail("ID read in the first cycle after an APB reset");
      if (apb_waits == 0) fail("an access completed before the APB logic left reset");
    end
  join
  finish_traffic();

  // counter read pending when the core enters reset
  @(negedge apb_pclk);
  apb_setup(1'b0, ADDR_CNT_DECODED, 32'h0);
  fork
    apb_complete();
    begin
      @(apb_sample);
      @(apb_sample);
      if (apb_pready !== 1'b0) fail("counter read did not wait for its snapshot");
      between_edges();
      rst_n = 1'b0;
    end
  join
  if (apb_error !== 1'b1 || apb_data !== 32'h0) fail("counter read across a core reset did not end with pslverr");

  // registers during a core reset
  wait_apb_cycles(3);
  apb_access(1'b0, ADDR_STATUS, 32'h0);
  check_response(1'b0, ADDR_STATUS, {30'h0, apb_data[1], 1'b1}, 1'b0);
  apb_expect_read(ADDR_CNT_STRAY, 32'h0, 1'b1);
  if (apb_waits != 0) fail("counter read during a core reset took wait states");
  apb_expect_write(ADDR_CTRL, 32'h0);
  apb_expect_read(ADDR_STATUS, 32'h3);
  apb_expect_read(ADDR_CTRL, 32'h0);
  wait_cycles(10);
  between_edges();
  rst_n = 1'b1;
  expect_in_ready_low = 1'b1;
  fork
    send_items(4, 4);
    begin
      wait_update_done();
      wait_cycles(200);
      expect_in_ready_low = 1'b0;
      apb_expect_write(ADDR_CTRL, 32'h1);
    end
  join
  finish_traffic();

  // APB reset alone while one codeword decodes and the next loads with ENABLE cleared
  input_gap_percent = 50;
  fork
    send_items(5, 6);
    begin
      while (last_beat_cycle[5] < 0 || drive_item != 6 || drive_beat < 2) @(negedge clk);
      apb_expect_write(ADDR_CTRL, 32'h0);
      wait_update_done();
      enable_low = 1'b1;
      wait_cycles(100);
      enable_low = 1'b0;
      if (last_beat_cycle[6] >= 0) fail("codeword finished loading with ENABLE cleared");
      #(apb_period_ns * 0.3);
      apb_presetn = 1'b0;
      wait_apb_cycles(3);
      apb_presetn = 1'b1;
      apb_setup(1'b0, ADDR_CTRL, 32'h0);
      apb_complete();
      if (apb_error !== 1'b0 || apb_data !== 32'h1) fail("CTRL not back at its default after an APB reset");
    end
  join
  input_gap_percent = 0;
  finish_traffic();

  // test mode, where each reset acts at its pin and the logic leaves reset as the pin rises
  between_edges();
  rst_n = 1'b0;
  @(negedge apb_pclk);
  apb_presetn = 1'b0;
  test_mode = 1'b1;
  wait_apb_cycles(2);
  apb_presetn = 1'b1;
  apb_setup(1'b0, ADDR_ID, 32'h0);
  apb_complete();
  if (apb_error !== 1'b0 || apb_data !== ID_VALUE || apb_waits != 0)
    fail("ID read in the first cycle after an APB reset in test mode was not answered at once");
  between_edges();
  rst_n = 1'b1;
  wait_in_ready(1000);
  send_items(1, 1);
  finish_traffic();

  // back to functional mode
  between_edges();
  rst_n = 1'b0;
  @(negedge apb_pclk);
  apb_presetn = 1'b0;
  test_mode = 1'b0;
  wait_cycles(16);
  release_resets();
  wait_in_ready(1000);
endtask

// Reads set up at the first to fourth apb_pclk edge after an APB reset alone, after a power-up and one
// stray beat. The core stays out of reset, so STATUS bit 0 reads 0 and the counters answer without an error.
task automatic apb_reset_reads(int stray);
  logic [11:0] address[3] = '{ADDR_STATUS, ADDR_CNT_DECODED, ADDR_CNT_STRAY};
  logic [31:0] expected;
  string what;

  wait_update_done();
  apb_expect_read(ADDR_STATUS, 32'h0);
  while (in_ready !== 1'b1) @(negedge clk);
  drive_beat_of(stray, 0);
  wait_input_taken(stray, 0);
  drive_input_idle();
  if (count[4] != 1) fail($sformatf("%0d stray beats counted after a power-up and one beat", count[4]));
  apb_expect_read(ADDR_CNT_STRAY, 32'h1);

  for (int edge_number = 1; edge_number <= 4; edge_number++) begin
    foreach (address[i]) begin
      what = $sformatf("read of %03h set up at edge %0d after an APB reset", address[i], edge_number);
      pulse_apb_reset(1);
      repeat (edge_number - 1) @(negedge apb_pclk);
      apb_setup(1'b0, address[i], 32'h0);
      apb_complete();
      if (edge_number == 1 && apb_waits == 0) fail({what, ": completed before the APB logic left reset"});
      if (address[i] == ADDR_STATUS) begin
        check_status_running(what);
      end else begin
        expected = address[i] == ADDR_CNT_STRAY ? count[4] : count[0];
        if (apb_error !== 1'b0 || apb_data !== expected)
          fail($sformatf("%s: %08h (pslverr %b), expected %08h", what, apb_data, apb_error, expected));
      end

      // the configuration is sent again, and the core keeps ENABLE meanwhile
      wait_update_done();
      check_status_running("after the resend of the configuration");
      @(clk_sample);
      if (in_ready !== 1'b1) fail("in_ready low after an APB reset alone");
    end
  end
endtask

// every register access cut by an APB reset, with each length of reset
task automatic apb_reset_in_access();
  logic [11:0] address[4] = '{ADDR_ID, ADDR_STATUS, ADDR_CTRL, ADDR_CTRL};
  bit write[4] = '{1'b0, 1'b0, 1'b0, 1'b1};

  for (int cycles = 0; cycles <= 3; cycles++) begin
    for (int i = 0; i < 4; i++) begin
      apb_cut_access(write[i], address[i], cycles);
      wait_update_done();
      apb_expect_read(ADDR_ID, ID_VALUE);
      apb_expect_read(ADDR_CTRL, 32'h1);
      apb_access(1'b0, ADDR_STATUS, 32'h0);
      check_status_running("after an access cut by an APB reset");
      @(clk_sample);
      if (in_ready !== 1'b1) fail("in_ready low after an access cut by an APB reset");
    end
  end
endtask

// clk at a new period, with its rising edges about 0.4 of an apb_pclk cycle after apb_pclk's. The clock reads
// period_ns at each half cycle, so the change takes effect after the rising edge that follows this one.
real apb_last_rise = 0.0;

always @(posedge apb_pclk) apb_last_rise = $realtime;

task automatic change_clk_period(real period);
  real offset;

  forever begin
    @(negedge clk);
    offset = $realtime + period_ns / 2.0 - apb_last_rise;
    offset = offset - apb_period_ns * $floor(offset / apb_period_ns);
    if (offset >= 0.4 * apb_period_ns && offset < 0.4 * apb_period_ns + period_ns) break;
  end
  period_ns = period;
endtask

task automatic run_resets_at_clock();
  int stray = -1;

  reset_sequence();
  for (int item = 0; item < item_count && stray < 0; item++) begin
    if (item_stray[item]) stray = item;
  end
  apb_reset_reads(stray);
  apb_reset_in_access();
endtask

task automatic run_resets_from_power_up(real period);
  between_edges();
  rst_n = 1'b0;
  @(negedge apb_pclk);
  apb_presetn = 1'b0;
  change_clk_period(period);
  wait_cycles(16);
  release_resets();
  wait_in_ready(1000);
  @(negedge clk);
  run_resets_at_clock();
endtask

task automatic run_resets();
  load_cases("resets");
  load_cases("header_errors");
  run_resets_at_clock();

  // slowest clk allowed
  run_resets_from_power_up(0.8 * apb_period_ns);

  // clk at the apb_pclk period, beyond that bound, to show the handshakes' margin
  run_resets_from_power_up(apb_period_ns);
endtask

task automatic run_apb();
  int stray = -1;
  int beats;

  load_cases("header_errors");

  apb_expect_read(ADDR_ID, ID_VALUE);
  apb_expect_read(ADDR_CTRL, 32'h1);
  wait_update_done();
  apb_expect_read(ADDR_STATUS, 32'h0);
  check_counters();

  // CTRL keeps ENABLE alone in the base revision
  apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFF);
  apb_expect_read(ADDR_CTRL, 32'h1);
  apb_expect_write(ADDR_CTRL, 32'h0000_0002);
  apb_expect_read(ADDR_CTRL, 32'h0);
  apb_expect_write(ADDR_CTRL, 32'h1);
  apb_expect_read(ADDR_CTRL, 32'h1);

  apb_expect_burst('{ADDR_CTRL, ADDR_CTRL, ADDR_ID, ADDR_CTRL}, '{1'b1, 1'b0, 1'b0, 1'b0},
                   '{32'h0, 32'h0, ID_VALUE, 32'h0});
  apb_expect_burst('{ADDR_CTRL, ADDR_STATUS, ADDR_CTRL, ADDR_CTRL}, '{1'b1, 1'b0, 1'b1, 1'b0},
                   '{32'h1, 32'h2, 32'h1, 32'h1});

  // read-only and unmapped addresses
  apb_expect_write(ADDR_ID, 32'h0, 1'b1);
  apb_expect_write(ADDR_STATUS, 32'h3, 1'b1);
  for (int i = 0; i < 5; i++) apb_expect_write(ADDR_CNT_DECODED + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
  apb_expect_read(12'h00C, 32'h0, 1'b1);
  apb_expect_write(12'h00C, 32'h1, 1'b1);
  apb_expect_read(12'h024, 32'h0, 1'b1);
  apb_expect_read(12'h100, 32'h0, 1'b1);
  apb_expect_write(12'h804, 32'h0, 1'b1);
  apb_expect_read(12'hFFC, 32'h0, 1'b1);
  apb_expect_read(ADDR_ID, ID_VALUE);
  apb_expect_read(ADDR_CTRL, 32'h1);
  check_counters();

  // ENABLE = 0 holds in_ready low, and the core keeps the last of several writes
  apb_expect_burst('{ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_STATUS}, '{1'b1, 1'b1, 1'b1, 1'b0},
                   '{32'h0, 32'h1, 32'h0, 32'h2});
  wait_update_done();
  enable_low = 1'b1;
  fork
    send_items(0, 0);
    begin
      wait_cycles(600);
      enable_low = 1'b0;
      apb_expect_burst('{ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_CTRL}, '{1'b1, 1'b1, 1'b0, 1'b0},
                       '{32'h0, 32'h1, 32'h1, 32'h1});
    end
  join
  finish_traffic();

  send_items(1, item_count - 1);
  finish_traffic();
  check_totals();
  apb_expect_read(ADDR_STATUS, 32'h0);

  for (int item = 0; item < item_count && stray < 0; item++) begin
    if (item_stray[item]) stray = item;
  end
  if (stray < 0) fail("case file has no stray beats");

  // ENABLE cleared while a beat is taken in every cycle
  beats = beats_taken;
  streaming = 1'b1;
  fork
    stream_strays(stray);
    begin
      wait_cycles(20);
      apb_expect_write(ADDR_CTRL, 32'h0);
      wait_update_done();
      enable_low = 1'b1;
      wait_cycles(50);
      enable_low = 1'b0;
      apb_expect_write(ADDR_CTRL, 32'h1);
      wait_update_done();
      wait_cycles(20);
      streaming = 1'b0;
    end
  join
  if (beats_taken - beats < 40) fail("too few stray beats taken around the ENABLE update");
  check_counters();

  read_across_carry(stray);
  check_counters();
endtask

// a CNT_STRAY read in the cycle where the lower half has just wrapped. The first read measures how many beats
// pass between a setup and its snapshot, and the stream is then held so that the second snapshot finds 65,536.
task automatic read_across_carry(int item);
  int unsigned setup_count;
  int unsigned lag;
  int unsigned target;
  int unsigned gap;
  int hold;
  int ratio = $rtoi(apb_period_ns / period_ns + 0.5);

  if (ratio * period_ns > apb_period_ns + 0.001 || ratio * period_ns < apb_period_ns - 0.001)
    fail("the carry read needs an apb_pclk period of whole clk periods");
  streaming = 1'b1;
  fork
    stream_strays(item);
    begin
      wait_apb_cycles(8);
      setup_count = count[4];
      apb_setup(1'b0, ADDR_CNT_STRAY, 32'h0);
      apb_complete();
      if (apb_error !== 1'b0 || apb_data < setup_count || apb_data > count[4])
        fail($sformatf("CNT_STRAY read %08h (pslverr %b) while the count went from %0d to %0d",
                       apb_data, apb_error, setup_count, count[4]));
      lag = apb_data - setup_count;

      target = 32'h1_0000 - lag;
      while (count[4] + 200 < target) @(negedge apb_pclk);
      gap = target - count[4];
      hold = (ratio - gap % ratio) % ratio;
      stream_hold = hold;
      repeat ((gap + hold) / ratio) @(negedge apb_pclk);
      if (count[4] != target) fail($sformatf("stray count %0d at the read's setup, expected %0d", count[4], target));
      apb_setup(1'b0, ADDR_CNT_STRAY, 32'h0);
      apb_complete();
      if (apb_error !== 1'b0 || apb_data < target || apb_data > count[4])
        fail($sformatf("CNT_STRAY read %08h (pslverr %b) across its carry while the count went from %0d to %0d",
                       apb_data, apb_error, target, count[4]));
      if (apb_data != target + lag && apb_data != target + lag + 1)
        fail($sformatf("CNT_STRAY read %08h, not %08h as the first read's delay gives: the read missed the carry",
                       apb_data, target + lag));
      wait_apb_cycles(4);
      streaming = 1'b0;
    end
  join
endtask

task automatic run_passthru();
  wait_cycles(200);
  between_edges();
  rst_n = 1'b0;
  wait_cycles(20);
  between_edges();
  rst_n = 1'b1;
  wait_cycles(20);
  apb_presetn = 1'b0;
  wait_apb_cycles(3);
  apb_presetn = 1'b1;
  wait_in_ready(1000);
  wait_cycles(50);
  if (pt_checks < 200) fail("too few pass-through cycles checked");
endtask

initial begin
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  drive_input_idle();
  apb_idle();
  forget_results();
  for (int i = 0; i < MAX_CODEWORDS; i++) cut_beats[i] = 0;

  #(0.2);
  rst_n = 1'b0;
  apb_presetn = 1'b0;
  wait_cycles(16);
  release_resets();
  wait_in_ready(1000);
  @(negedge clk);

  case (test_name)
    "workload": run_workload();
    "paced": run_paced();
    "mix": run_cases("mix", 10, 80);
    "reorder": run_cases("reorder", 0, 100);
    "distinct": run_cases("distinct", 0, 100);
    "header_errors": run_header_errors();
    "resets": run_resets();
    "backpressure": run_backpressure();
    "apb": begin
      watchdog_cycles = 150000;
      run_apb();
    end
    "passthru": run_passthru();
    default: fail({"unknown test ", test_name});
  endcase

  check_quiet(16);
  $display("BENCH PASS");
  $finish;
end
