`timescale 1ns/1ps
module known_outputs_tb;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_presetn = 1'b0;

  reg in_valid = 1'b0;
  reg [47:0] in_llr = 48'd0;
  reg [7:0] in_frozen = 8'd0;
  reg in_first = 1'b0;
  reg [3:0] in_log2n = 4'd0;
  reg [7:0] in_payload = 8'd0;
  reg [15:0] in_rnti = 16'd0;
  reg in_dci = 1'b0;
  wire in_ready;

  wire out_valid;
  reg out_ready = 1'b1;
  wire [31:0] out_data;
  wire out_last;

  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  reg [255:0] pt_in_data = 256'd0;
  reg pt_in_valid = 1'b0;
  wire [255:0] pt_out_data;
  wire pt_out_valid;

  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  midge_pdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_llr(in_llr),
    .in_frozen(in_frozen),
    .in_first(in_first),
    .in_log2n(in_log2n),
    .in_payload(in_payload),
    .in_rnti(in_rnti),
    .in_dci(in_dci),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #0.625 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // unknown outputs
  reg checking = 1'b0;
  integer cycles = 0;
  integer apb_cycles = 0;
  integer unknown = 0;

  task report(input [8*16-1:0] name, input integer cycle, input [15:0] value);
    begin
      unknown = unknown + 1;
      $display("KNOWN X %0s %0d %b", name, cycle, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles = cycles + 1;
      if (^in_ready === 1'bx)
        report("in_ready", cycles, {15'd0, in_ready});
      if (^out_valid === 1'bx)
        report("out_valid", cycles, {15'd0, out_valid});
      if (^out_last === 1'bx)
        report("out_last", cycles, {15'd0, out_last});
      if (^pt_out_valid === 1'bx)
        report("pt_out_valid", cycles, {15'd0, pt_out_valid});
      if (^scan_out === 1'bx)
        report("scan_out", cycles, scan_out);
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_cycles = apb_cycles + 1;
      if (^apb_pready === 1'bx)
        report("apb_pready", apb_cycles, {15'd0, apb_pready});
      if (^apb_pslverr === 1'bx)
        report("apb_pslverr", apb_cycles, {15'd0, apb_pslverr});
    end
  end

  // stimulus
  reg [87:0] beats [0:64];
  integer count;
  integer total;
  integer beat;
  integer waited;
  reg [31:0] status = 32'hxxxxxxxx;
  reg [31:0] counter = 32'hxxxxxxxx;

  task apb_read(input [11:0] address, output [31:0] data);
    begin
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = address;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      #1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 200) begin
        @(negedge apb_pclk);
        #1;
        waited = waited + 1;
      end
      data = apb_prdata;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin
    // the first word holds the cycle count and the number of beats
    $readmemh("known_outputs.hex", beats);
    total = beats[0][63:32];
    count = beats[0][31:0];

    // reset both domains
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle, then one codeword
    repeat (total / 8) @(negedge clk);
    for (beat = 0; beat < count; beat = beat + 1) begin
      @(negedge clk);
      {in_first, in_log2n, in_payload, in_rnti, in_dci, in_frozen, in_llr} = beats[beat + 1][85:0];
      in_valid = 1'b1;
      waited = 0;
      while (in_ready !== 1'b1 && waited < total) begin
        @(negedge clk);
        waited = waited + 1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;

    // result
    waited = 0;
    while (!(out_valid === 1'b1 && out_last === 1'b1) && waited < total) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (out_valid === 1'b1)
      status = out_data;
    apb_read(12'h010, counter);

    // idle to the end
    while (cycles < total)
      @(negedge clk);
    $display("KNOWN DONE %0d %0d %0d %h %h", cycles, apb_cycles, unknown, status, counter);
    $finish;
  end

endmodule
