localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_CTRL = 12'h004;
localparam logic [11:0] ADDR_STATUS = 12'h008;
localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
localparam logic [11:0] ADDR_CNT_STRAY = 12'h020;
localparam logic [31:0] ID_VALUE = 32'h5044_4301;

int apb_wait_limit = 64;

logic [31:0] apb_data;
logic apb_error;
int apb_waits;

function automatic bit register_address(logic [11:0] address);
  return address == ADDR_ID || address == ADDR_CTRL || address == ADDR_STATUS;
endfunction

task automatic apb_idle();
  logic [63:0] noise = random64();

  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = noise[0];
  apb_paddr = noise[12:1];
  apb_pwdata = noise[63:32];
endtask

// setup phase from the current falling edge of apb_pclk
task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = write ? data : $urandom;
endtask

task automatic apb_complete(bit keep_selected = 1'b0);
  @(negedge apb_pclk);
  apb_penable = 1'b1;
  apb_waits = 0;
  forever begin
    @(apb_sample);
    if (apb_pready === 1'b1) break;
    if (apb_pready !== 1'b0) fail("apb_pready unknown in an access phase");
    apb_waits++;
    if (apb_waits > apb_wait_limit) fail($sformatf("apb_pready low for %0d cycles", apb_waits));
  end
  if ($isunknown(apb_pslverr) || (!apb_pwrite && $isunknown(apb_prdata))) fail("APB response unknown");
  apb_data = apb_prdata;
  apb_error = apb_pslverr;
  @(negedge apb_pclk);
  if (!keep_selected) apb_idle();
endtask

task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
  @(negedge apb_pclk);
  apb_setup(write, address, data);
  apb_complete();
endtask

task automatic check_response(bit write, logic [11:0] address, logic [31:0] expected, bit expected_error);
  if (register_address(address) && apb_waits != 0)
    fail($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, apb_waits));
  if (apb_error !== expected_error)
    fail($sformatf("APB %s of %03h: pslverr %b, expected %b", write ? "write" : "read", address, apb_error, expected_error));
  if (!write && apb_data !== expected)
    fail($sformatf("APB read of %03h: %08h, expected %08h", address, apb_data, expected));
  if (expected_error && apb_data !== 32'h0) fail($sformatf("APB error response to %03h with prdata %08h", address, apb_data));
endtask

// accesses with no idle cycle between them
task automatic apb_expect_burst(logic [11:0] address[4], bit write[4], logic [31:0] data[4]);
  @(negedge apb_pclk);
  for (int i = 0; i < 4; i++) begin
    apb_setup(write[i], address[i], data[i]);
    apb_complete(i < 3);
    check_response(write[i], address[i], data[i], 1'b0);
  end
endtask

task automatic apb_expect_read(logic [11:0] address, logic [31:0] expected, bit expected_error = 1'b0);
  apb_access(1'b0, address, 32'h0);
  check_response(1'b0, address, expected, expected_error);
endtask

task automatic apb_expect_write(logic [11:0] address, logic [31:0] data, bit expected_error = 1'b0);
  apb_access(1'b1, address, data);
  check_response(1'b1, address, 32'h0, expected_error);
endtask

// a read during traffic returns the count at some edge between its request and its end
bit counter_polling = 1'b0;

task automatic poll_counters();
  int unsigned earlier;
  int index = 0;

  while (counter_polling) begin
    earlier = count[index];
    apb_access(1'b0, ADDR_CNT_DECODED + 12'(4 * index), 32'h0);
    if (apb_error !== 1'b0 || apb_data < earlier || apb_data > count[index])
      fail($sformatf("counter %0d read %08h (pslverr %b) while the count went from %0d to %0d",
                     index, apb_data, apb_error, earlier, count[index]));
    index = (index + 1) % 5;
  end
endtask

task automatic check_counters();
  for (int i = 0; i < 5; i++) apb_expect_read(ADDR_CNT_DECODED + 12'(4 * i), count[i]);
endtask

// apb_pready is checked at every edge from the fall of apb_presetn until the logic has left reset,
// which takes two edges after the pin rises, or one in test mode
int apb_reset_samples = 0;
int apb_release_samples = 0;
bit apb_reset_done = 1'b0;

always @(apb_sample) begin
  if (apb_presetn !== 1'b1) begin
    apb_reset_samples++;
    apb_release_samples = 0;
    if (apb_pready !== 1'b0) fail("apb_pready high while apb_presetn is low");
  end else if (apb_reset_samples > 0 || apb_release_samples > 0) begin
    apb_reset_samples = 0;
    apb_release_samples++;
    if (apb_release_samples <= (test_mode ? 1 : 2) && apb_pready !== 1'b0)
      fail("apb_pready high before the APB logic left reset");
    if (apb_release_samples > 2) apb_reset_done = 1'b1;
    if (apb_reset_done && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail("apb_pready or apb_pslverr unknown after reset");
  end
end

// an APB reset from 0.3 of a cycle after the next falling edge of apb_pclk, so that it falls and rises
// between rising edges. Returns as the pin rises.
task automatic pulse_apb_reset(int cycles);
  @(negedge apb_pclk);
  #(apb_period_ns * 0.3);
  apb_presetn = 1'b0;
  #(apb_period_ns * cycles);
  apb_presetn = 1'b1;
endtask

task automatic check_status_running(string what);
  if (apb_error !== 1'b0 || apb_data[0] !== 1'b0 || apb_data[31:3] !== 29'h0)
    fail($sformatf("%s: STATUS read %08h (pslverr %b), expected bit 0 clear with the core running", what,
                   apb_data, apb_error));
endtask

// An access phase that an APB reset cuts, from a setup phase at the next rising edge of apb_pclk. The
// master is not on the APB reset, so apb_psel and apb_penable stay high up to the edge after the setup's.
// The pin rises after the given number of cycles, or before that edge for 0, and apb_pready must stay low
// from the fall until the APB logic has left reset.
task automatic apb_cut_access(bit write, logic [11:0] address, int cycles);
  string access = write ? "write" : "read";
  string what = $sformatf("APB %s of %03h cut by an APB reset of %0d cycles", access, address, cycles);

  @(negedge apb_pclk);
  apb_setup(write, address, 32'h0);
  @(negedge apb_pclk);
  apb_penable = 1'b1;
  #(apb_period_ns * 0.1);
  apb_presetn = 1'b0;
  fork
    begin
      #(apb_period_ns * (cycles == 0 ? 0.2 : cycles));
      apb_presetn = 1'b1;
    end
    begin
      #(apb_period_ns * 0.05);
      if (apb_pready !== 1'b0) fail({what, ": apb_pready high once apb_presetn fell"});
      @(apb_sample);
      if (apb_pready !== 1'b0) fail({what, ": the access completed at the next edge"});
      @(negedge apb_pclk);
      apb_idle();
    end
  join

  repeat (cycles == 0 ? 1 : 2) begin
    @(apb_sample);
    if (apb_pready !== 1'b0) fail({what, ": apb_pready high before the APB logic left reset"});
  end
endtask
