localparam int LATENCY_BOUND = 2300;
localparam int QUEUE_SIZE = 4096;

localparam int CODE_DECODED = 0;
localparam int CODE_CRC_FAIL = 1;
localparam int CODE_EARLY_STOP = 2;
localparam int CODE_HEADER_ERROR = 3;

// beat on offer
int drive_item = -1;
int drive_beat = 0;
bit drive_last = 1'b0;

// expected result words
logic [31:0] expect_data[QUEUE_SIZE];
bit expect_last[QUEUE_SIZE];
int expect_item[QUEUE_SIZE];
int expect_head = 0;
int expect_tail = 0;

// counters as the specification defines them
int unsigned count[5];

int sequence_number = 0;
int loading_item = -1;
int results_open = 0;
int results_taken = 0;
int words_taken = 0;
int beats_taken = 0;

// latency and interval at N = 512, K = 164
int last_beat_cycle[MAX_CODEWORDS];
int out_ready_low_cycle = 0;
int worst_latency = -1;
int bound_checks = 0;
int previous_status_cycle = -1;
int worst_interval = -1;

bit out_held = 1'b0;
logic [31:0] held_data;
bit held_last;

bit core_reset_seen = 1'b0;
bit core_reset_done = 1'b0;
int core_release_samples = 0;

logic [255:0] pt_history_data[2];
logic pt_history_valid[2];
int pt_checks = 0;

bit enable_low = 1'b0;

// codewords that the bench cuts short, whose status word follows from the header
int cut_beats[MAX_CODEWORDS];

function automatic int code_of(int item);
  return cut_beats[item] > 0 ? CODE_HEADER_ERROR : int'(item_status[item][1:0]);
endfunction

function automatic bit drops_later_beats(int item);
  return code_of(item) == CODE_HEADER_ERROR && item_status[item][5:4] != 2'b00;
endfunction

function automatic int sent_beats(int item);
  return cut_beats[item] > 0 ? cut_beats[item] : item_beats[item];
endfunction

function automatic bit cut_short(int item);
  return !drops_later_beats(item) && sent_beats(item) < (1 << (item_log2n[item] - 3));
endfunction

function automatic logic [31:0] cut_status(int item);
  return {8'h00, item_payload[item][7:0], item_log2n[item][3:0], item_dci[item], 3'b000, 4'b1000, 2'b00, 2'b11};
endfunction

function automatic bit full_size(int item);
  return item_log2n[item] == 9 && item_payload[item] == 140;
endfunction

function automatic int queued_words();
  return expect_tail - expect_head;
endfunction

task automatic push_result(int item);
  int first = item_word_start[item];
  int words = cut_beats[item] > 0 ? 0 : item_words[item];

  if (queued_words() + words + 1 > QUEUE_SIZE) fail("expected-word queue overflow");
  for (int w = 0; w < words; w++) begin
    expect_data[expect_tail % QUEUE_SIZE] = word_data[first + w];
    expect_last[expect_tail % QUEUE_SIZE] = 1'b0;
    expect_item[expect_tail % QUEUE_SIZE] = item;
    expect_tail++;
  end
  expect_data[expect_tail % QUEUE_SIZE] = cut_beats[item] > 0 ? cut_status(item) : item_status[item];
  expect_last[expect_tail % QUEUE_SIZE] = 1'b1;
  expect_item[expect_tail % QUEUE_SIZE] = item;
  expect_tail++;
endtask

task automatic forget_results();
  expect_head = expect_tail;
  sequence_number = 0;
  for (int i = 0; i < 5; i++) count[i] = 0;
  for (int i = 0; i < MAX_CODEWORDS; i++) last_beat_cycle[i] = -1;
  out_held = 1'b0;
  loading_item = -1;
  results_open = 0;
endtask

task automatic check_pass_through();
  if (cycle >= 3) begin
    if (pt_out_data !== pt_history_data[1] || pt_out_valid !== pt_history_valid[1])
      fail("pass-through output differs from its input two cycles earlier");
    pt_checks++;
  end
  pt_history_data[1] = pt_history_data[0];
  pt_history_valid[1] = pt_history_valid[0];
  pt_history_data[0] = pt_in_data;
  pt_history_valid[0] = pt_in_valid;
endtask

// a result holds a queue entry from the beat that ends its codeword until its status word is taken
task automatic take_beat();
  beats_taken++;
  if (drive_item < 0) fail("a beat was taken while the bench offered none");
  if (item_stray[drive_item]) begin
    count[4]++;
    return;
  end

  if (drive_beat == 0) begin
    if (loading_item >= 0) results_open++;
    loading_item = drive_item;
    push_result(drive_item);
    if (drops_later_beats(drive_item)) begin
      results_open++;
      loading_item = -1;
    end
  end else if (drops_later_beats(drive_item)) begin
    count[4]++;
  end

  if (drive_last && !cut_short(drive_item) && loading_item == drive_item) begin
    results_open++;
    loading_item = -1;
    last_beat_cycle[drive_item] = cycle;
  end
endtask

task automatic take_word();
  int slot = expect_head % QUEUE_SIZE;
  int item = expect_item[slot];
  logic [31:0] expected = expect_data[slot];
  int latency;
  int interval;

  if (expect_last[slot]) expected[31:24] = sequence_number[7:0];
  if (out_data !== expected || out_last !== expect_last[slot])
    fail($sformatf("result word %0d of item %0d: got %08h last %b, expected %08h last %b",
                   words_taken, item, out_data, out_last, expected, expect_last[slot]));
  expect_head++;
  words_taken++;
  if (!expect_last[slot]) return;

  sequence_number++;
  results_taken++;
  results_open--;
  count[code_of(item)]++;
  if (code_of(item) == CODE_HEADER_ERROR || code_of(item) == CODE_EARLY_STOP || !full_size(item)) begin
    previous_status_cycle = -1;
    return;
  end

  if (last_beat_cycle[item] < 0) fail($sformatf("status word of item %0d before its last beat", item));
  latency = cycle - last_beat_cycle[item];
  if (out_ready_low_cycle < last_beat_cycle[item]) begin
    bound_checks++;
    if (latency > worst_latency) worst_latency = latency;
    if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles over the bound of %0d", latency, LATENCY_BOUND));
  end
  interval = cycle - previous_status_cycle;
  if (previous_status_cycle >= 0 && interval > worst_interval) worst_interval = interval;
  previous_status_cycle = cycle;
endtask

task automatic check_result_port();
  if (out_valid === 1'b1) begin
    if ($isunknown(out_data) || $isunknown(out_last)) fail("out_data or out_last unknown while out_valid is high");
    if (out_held && (out_data !== held_data || out_last !== held_last))
      fail("result word changed while out_valid was high and out_ready low");
    if (queued_words() == 0) fail($sformatf("unexpected result word %08h", out_data));
    if (out_ready === 1'b1) begin
      take_word();
      out_held = 1'b0;
    end else begin
      out_held = 1'b1;
      held_data = out_data;
      held_last = out_last;
    end
  end else begin
    if (out_valid !== 1'b0) fail("out_valid unknown");
    if (out_held) fail("out_valid fell before its word was taken");
  end
endtask

always @(clk_sample) begin
  check_pass_through();

  if (out_ready !== 1'b1) out_ready_low_cycle = cycle;

  if (rst_n !== 1'b1) begin
    if (core_reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid high while rst_n is low");
    core_reset_seen = 1'b1;
    core_release_samples = 0;
    forget_results();
  end else if (core_reset_seen) begin
    core_reset_done = 1'b1;
    core_release_samples++;
    if (core_release_samples <= 2 && in_ready !== 1'b0) fail("in_ready high before the core left reset");
    if (in_ready !== 1'b0 && in_ready !== 1'b1) fail("in_ready unknown after reset");
    if (in_ready === 1'b1) begin
      if (results_open > 2) fail($sformatf("in_ready high with %0d of 4 result entries taken", results_open));
      if (enable_low) fail("in_ready high while CTRL.ENABLE is 0");
      if (in_valid) take_beat();
    end
    check_result_port();
  end
end
