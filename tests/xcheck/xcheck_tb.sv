`timescale 1ns / 1ps

module xcheck_tb;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 260;
  localparam int WATCH_CYCLES = 300;
  localparam int HANDSHAKE_CYCLES = 50;
  localparam int ROW_START_BEATS = 1152;
  localparam int MIN_SAMPLES = 100;

  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // row start, tile column 0, tile row 0, phase one half
  localparam logic [47:0] DESCRIPTOR = 48'h0000_0008_0080;

  localparam int GROUPS = 6;
  localparam int OUTPUTS = 0;
  localparam int AHB_READ = 1;
  localparam int TILE_INPUT = 2;
  localparam int STATE_POWER_UP = 3;
  localparam int STATE_FABRIC_RESET = 4;
  localparam int STATE_CORE_RESET = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic vin_valid = 1'b0;
  wire vin_ready;
  logic [127:0] vin_data = '0;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [47:0] desc_data = '0;
  wire vout_valid;
  logic vout_ready = 1'b0;
  wire [79:0] vout_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  vrt dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vin_data(vin_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_data(vout_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0.909 ns and 2.5 ns
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always begin
    #1.25 hclk = 1'b1;
    #1.25 hclk = 1'b0;
  end

  // written from signals.txt: SIGNALS, the domain and output masks, unknown and signal_name()
  `include "signals.svh"

  function automatic string group_name(input int group);
    case (group)
      OUTPUTS: group_name = "control outputs";
      AHB_READ: group_name = "ahb read";
      TILE_INPUT: group_name = "descriptor and beats";
      STATE_POWER_UP: group_name = "state after power-up";
      STATE_FABRIC_RESET: group_name = "state through a fabric reset";
      default: group_name = "state through a core reset";
    endcase
  endfunction

  // the read and the tile input are checked once, not sampled
  function automatic bit point_check(input int group);
    point_check = group == AHB_READ || group == TILE_INPUT;
  endfunction

  // unknown signals, sampled mid-cycle in each domain once its first reset has ended
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int state_group = STATE_POWER_UP;
  logic [SIGNALS-1:0] seen [GROUPS];
  int samples [GROUPS];
  bit failed [GROUPS];
  bit done [GROUPS];

  task automatic sample(input int group, input logic [SIGNALS-1:0] selected);
    logic [SIGNALS-1:0] fresh;
    samples[group]++;
    fresh = unknown & selected & ~seen[group];
    if (|fresh) begin
      failed[group] = 1'b1;
      seen[group] = seen[group] | fresh;
      for (int index = 0; index < SIGNALS; index++) begin
        if (fresh[index]) begin
          $display("xcheck: %s: %s unknown at %0.3f ns", group_name(group), signal_name(index), $realtime);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      sample(OUTPUTS, CORE_SIGNALS & OUTPUT_SIGNALS);
      sample(state_group, CORE_SIGNALS & ~OUTPUT_SIGNALS);
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      sample(OUTPUTS, FABRIC_SIGNALS & OUTPUT_SIGNALS);
      sample(state_group, FABRIC_SIGNALS & ~OUTPUT_SIGNALS);
    end
  end

  // power-up, core domain
  // at power-up rst_n is released only after hresetn, as the interface
  // requires when both resets are asserted together
  task automatic core_power_up();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    wait (hresetn === 1'b1);
    @(negedge clk);
    rst_n = 1'b1;

    // the core reset ends at the second edge after rst_n rises
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
  endtask

  // one row-start descriptor and the beats of its window, all vectors zero
  task automatic send_tile();
    bit taken;
    int beats;
    int cycles;
    taken = 1'b0;
    @(posedge clk);
    #0.1;
    desc_valid = 1'b1;
    desc_data = DESCRIPTOR;
    for (int cycle = 0; cycle < HANDSHAKE_CYCLES && !taken; cycle++) begin
      @(posedge clk);
      taken = desc_ready === 1'b1;
    end
    #0.1;
    desc_valid = 1'b0;
    desc_data = '0;
    if (!taken) begin
      $display("xcheck: %s: descriptor not taken in %0d cycles", group_name(TILE_INPUT), HANDSHAKE_CYCLES);
      failed[TILE_INPUT] = 1'b1;
    end

    beats = 0;
    cycles = 0;
    vin_valid = 1'b1;
    vin_data = '0;
    while (taken && beats < ROW_START_BEATS && cycles < 2 * ROW_START_BEATS) begin
      @(posedge clk);
      beats += vin_ready === 1'b1;
      cycles++;
    end
    #0.1;
    vin_valid = 1'b0;
    if (taken && beats < ROW_START_BEATS) begin
      $display("xcheck: %s: %0d of %0d beats taken in %0d cycles", group_name(TILE_INPUT), beats, ROW_START_BEATS,
               cycles);
      failed[TILE_INPUT] = 1'b1;
    end
    done[TILE_INPUT] = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
  endtask

  // power-up, fabric domain
  task automatic fabric_power_up();
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    fabric_armed = 1'b1;
    repeat (WATCH_CYCLES / 2) @(posedge hclk);
  endtask

  // one read of STATUS, into which the status snapshot has crossed by now
  task automatic ahb_read();
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = STATUS;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || $isunknown(hrdata)) begin
      $display("xcheck: %s: data phase with hreadyout %b, hresp %b, hrdata %h", group_name(AHB_READ),
               hreadyout, hresp, hrdata);
      failed[AHB_READ] = 1'b1;
    end else begin
      $display("xcheck: %s: STATUS reads %h", group_name(AHB_READ), hrdata);
    end
    done[AHB_READ] = 1'b1;
    repeat (WATCH_CYCLES / 2) @(posedge hclk);
  endtask

  // The later resets start from the state that power-up defined, so both
  // domains stay checked through them, not only after them.
  task automatic fabric_reset_alone();
    state_group = STATE_FABRIC_RESET;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (WATCH_CYCLES / 2) @(posedge hclk);
  endtask

  // rst_n falls and rises between clock edges, as an asynchronous pin may
  task automatic core_reset_alone();
    state_group = STATE_CORE_RESET;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (2 + CLEAR_CYCLES + WATCH_CYCLES) @(posedge clk);
  endtask

  initial begin
    int passed;
    int failures;

    for (int group = 0; group < GROUPS; group++) begin
      seen[group] = '0;
      samples[group] = 0;
      failed[group] = 1'b0;
      done[group] = 1'b0;
    end

    fork
      begin
        core_power_up();
        send_tile();
      end
      begin
        fabric_power_up();
        ahb_read();
      end
    join
    fabric_reset_alone();
    core_reset_alone();
    done[OUTPUTS] = 1'b1;
    done[STATE_POWER_UP] = 1'b1;
    done[STATE_FABRIC_RESET] = 1'b1;
    done[STATE_CORE_RESET] = 1'b1;

    passed = 0;
    failures = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (!done[group] || (!point_check(group) && samples[group] < MIN_SAMPLES)) begin
        $display("xcheck: %s: FAIL, not run, %0d samples", group_name(group), samples[group]);
        failures++;
      end else if (failed[group]) begin
        $write("xcheck: %s: FAIL, unknown:", group_name(group));
        for (int index = 0; index < SIGNALS; index++) begin
          if (seen[group][index]) begin
            $write(" %s", signal_name(index));
          end
        end
        $write("\n");
        failures++;
      end else if (point_check(group)) begin
        $display("xcheck: %s: pass", group_name(group));
        passed++;
      end else begin
        $display("xcheck: %s: pass, %0d samples", group_name(group), samples[group]);
        passed++;
      end
    end
    $display("xcheck: %0d passed, %0d failed", passed, failures);
    $finish;
  end

  initial begin
    #20000;
    $display("xcheck: watchdog at %0.3f ns", $realtime);
    $display("xcheck: 0 passed, %0d failed", GROUPS);
    $finish;
  end

endmodule
