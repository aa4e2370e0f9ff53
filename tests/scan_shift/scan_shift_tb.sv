`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 64;

  logic shift_clock = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire vin_ready;
  wire desc_ready;
  wire vout_valid;
  wire [79:0] vout_data;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int compared = 0;
  int passed = 0;
  int failed = 0;
  int cycles = 0;
  int longest = 0;
  int seed = 1;

  // both clocks come from the tester at the shift rate
  vrt dut (
    .clk(shift_clock),
    .rst_n(rst_n),
    .hclk(shift_clock),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'h000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b000),
    .hwdata(32'h0),
    .hready(1'b0),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vin_valid(1'b0),
    .vin_ready(vin_ready),
    .vin_data(128'h0),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(48'h0),
    .vout_valid(vout_valid),
    .vout_ready(1'b0),
    .vout_data(vout_data)
  );

  always #5 shift_clock = ~shift_clock;

  initial begin
    `include "chains.svh"
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // capture the reset state, which closes the clock gates' functional enables
    repeat (8) @(negedge shift_clock);

    // Resets stay asserted while shifting, so only scan_en can open a clock gate.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge shift_clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
            if (errors[chain] < 4) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ inverting[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = $urandom % 2;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("scan_shift: chain %0d of %0d flops: %0d mismatches", chain, length[chain], errors[chain]);
      end
    end
    $display("scan_shift: %0d bits compared over %0d shift cycles", compared, cycles);
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
