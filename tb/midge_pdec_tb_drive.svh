int input_gap_percent = 0;
int beat_spacing = 0;
int input_wait_limit = 20000;
bit input_aborted = 1'b0;
bit input_busy = 1'b0;

int out_ready_percent = 100;
bit out_ready_hold = 1'b0;

function automatic logic [63:0] random64();
  return {$urandom, $urandom};
endfunction

// idle fields carry noise, which the block must ignore
task automatic drive_input_idle();
  logic [63:0] noise = random64();

  in_valid = 1'b0;
  in_first = noise[0];
  in_log2n = noise[4:1];
  in_payload = noise[12:5];
  in_rnti = noise[28:13];
  in_dci = noise[29];
  in_frozen = noise[37:30];
  in_llr = {noise[63:38], noise[21:0]};
  drive_item = -1;
  drive_beat = 0;
  drive_last = 1'b0;
endtask

task automatic drive_beat_of(int item, int beat);
  int index = item_beat_start[item] + beat;
  logic [63:0] noise = random64();

  in_valid = 1'b1;
  in_llr = beat_llr[index];
  in_frozen = beat_frozen[index];
  in_first = !item_stray[item] && beat == 0;
  if (in_first) begin
    in_log2n = item_log2n[item][3:0];
    in_payload = item_payload[item][7:0];
    in_rnti = item_rnti[item];
    in_dci = item_dci[item];
  end else begin
    in_log2n = noise[3:0];
    in_payload = noise[11:4];
    in_rnti = noise[27:12];
    in_dci = noise[28];
  end
  drive_item = item;
  drive_beat = beat;
  drive_last = beat == sent_beats(item) - 1;
endtask

// from a falling edge to the falling edge after the transfer, now and then withdrawing a waiting beat
task automatic wait_input_taken(int item, int beat);
  int waited = 0;

  forever begin
    @(clk_sample);
    if (rst_n !== 1'b1) begin
      input_aborted = 1'b1;
      @(negedge clk);
      drive_input_idle();
      return;
    end
    if (in_ready === 1'b1) break;
    waited++;
    if (waited > input_wait_limit) fail($sformatf("in_ready low for %0d cycles", waited));
    if (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
      @(negedge clk);
      drive_input_idle();
      @(negedge clk);
      drive_beat_of(item, beat);
    end
  end
  @(negedge clk);
endtask

task automatic send_item(int item);
  int previous;

  repeat (item_delay[item]) begin
    drive_input_idle();
    @(negedge clk);
  end
  for (int beat = 0; beat < sent_beats(item); beat++) begin
    if (beat > 0 && beat_spacing > 0) begin
      previous = cycle;
      drive_input_idle();
      while (cycle - previous < beat_spacing - 1) @(negedge clk);
    end
    while (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
      drive_input_idle();
      @(negedge clk);
    end
    drive_beat_of(item, beat);
    wait_input_taken(item, beat);
    if (input_aborted) return;
  end
  drive_input_idle();
endtask

task automatic send_items(int first, int last);
  input_aborted = 1'b0;
  input_busy = 1'b1;
  for (int item = first; item <= last && !input_aborted; item++) send_item(item);
  input_busy = 1'b0;
endtask

task automatic send_all();
  send_items(0, item_count - 1);
endtask

// a stray beat on offer in every cycle but the held ones
bit streaming = 1'b0;
int stream_hold = 0;

task automatic stream_strays(int item);
  int beat = 0;

  @(negedge clk);
  while (streaming) begin
    if (stream_hold > 0) begin
      drive_input_idle();
      stream_hold--;
    end else begin
      drive_beat_of(item, beat % item_beats[item]);
      beat++;
    end
    @(negedge clk);
  end
  drive_input_idle();
endtask

// out_ready and the pass-through bus change on falling edges
initial begin
  logic [255:0] noise;

  forever begin
    @(negedge clk);
    if (out_ready_hold) out_ready = 1'b0;
    else if (out_ready_percent >= 100) out_ready = 1'b1;
    else out_ready = $urandom_range(99) < out_ready_percent;
    for (int i = 0; i < 8; i++) noise[32 * i +: 32] = $urandom;
    pt_in_data = noise;
    pt_in_valid = $urandom_range(1);
  end
end

task automatic wait_results(int limit);
  int start = cycle;

  while (input_busy || queued_words() != 0) begin
    @(negedge clk);
    if (cycle - start > limit) fail($sformatf("%0d result words still missing after %0d cycles", queued_words(), limit));
  end
endtask

// no word after the last expected one
task automatic check_quiet(int cycles);
  int words = words_taken;

  repeat (cycles) @(negedge clk);
  if (words_taken != words) fail("extra result words");
endtask
