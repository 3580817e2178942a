real period_ns = 1.25;
real apb_period_ns = 10.0;
real sample_skew_ns = 0.05;

event clk_sample;
event apb_sample;

int cycle = 0;
int watchdog_cycles = 100000;

string test_name = "workload";
int unsigned seed = 1;

task automatic fail(string message);
  $display("BENCH FAIL: %s: %s (cycle %0d, time %0t)", test_name, message, cycle, $time);
  $error("%s", message);
  $finish;
endtask

// inputs change on falling edges, and outputs are sampled just ahead of each rising edge. a reset
// asserted between edges is then seen before the edge that it blocks, and netlists read as the RTL.
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  #(period_ns / 2.0 - sample_skew_ns) -> clk_sample;
  #(sample_skew_ns);
  forever begin
    clk = 1'b1;
    cycle = cycle + 1;
    #(period_ns / 2.0) clk = 1'b0;
    #(period_ns / 2.0 - sample_skew_ns) -> clk_sample;
    #(sample_skew_ns);
  end
end

// apb_pclk is offset from clk so that the two never share an edge
initial begin
  #(0.37);
  #(apb_period_ns / 2.0 - sample_skew_ns) -> apb_sample;
  #(sample_skew_ns);
  forever begin
    apb_pclk = 1'b1;
    #(apb_period_ns / 2.0) apb_pclk = 1'b0;
    #(apb_period_ns / 2.0 - sample_skew_ns) -> apb_sample;
    #(sample_skew_ns);
  end
end

always @(clk_sample) begin
  if (cycle > watchdog_cycles) fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
end

task automatic wait_cycles(int count);
  repeat (count) @(negedge clk);
endtask

task automatic wait_apb_cycles(int count);
  repeat (count) @(negedge apb_pclk);
endtask
