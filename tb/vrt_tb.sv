`timescale 1ns/1ps

module vrt_tb;

  localparam int LANES = 3;
  localparam int TILE_BEATS = 512;
  localparam int TILE_SOURCES = 9216;
  localparam int MAX_TILES = 64;
  localparam int MAX_CONFIGS = 8;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_EXPECTED = MAX_TILES * MAX_CONFIGS * TILE_BEATS;
  localparam int MAX_INDEX = 1024;
  localparam int MAX_PLAYS = 256;
  localparam int MAX_EPOCHS = 128;
  localparam int MAX_OPS = 32;
  localparam int STALL_LIMIT = 40000;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES_MIN = 256;
  localparam int CLEAR_CYCLES_MAX = 260;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BACKGROUND = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] FRAME = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5652_5401;
  localparam logic [31:0] BACKGROUND_RESET = 32'h0000_0000;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0010;
  localparam logic [31:0] FRAME_RESET = 32'h0438_0780;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic vin_valid = 1'b0;
  logic vin_ready;
  logic [127:0] vin_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [47:0] desc_data = '0;
  logic vout_valid;
  logic vout_ready = 1'b0;
  logic [79:0] vout_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // another slave's wait state on the shared hready
  logic other_slave_wait = 1'b0;
  assign hready = hreadyout && !other_slave_wait;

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

  // run settings
  string test_name;
  string case_folder;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  logic [31:0] test_random;
  logic failed = 1'b0;

  int desc_gap_percent = 0;
  int vin_gap_percent = 0;
  int vout_stall_percent = 0;

  // after this beat of every tile, vout_ready is held low for 64 to 255 cycles
  int vout_hold_beat = -1;
  int vout_hold_cycles = 0;

  // case data
  logic [31:0] index_words [0:MAX_INDEX-1];
  logic [47:0] descriptors [0:MAX_TILES-1];
  logic [127:0] beats [0:MAX_BEATS-1];
  logic [79:0] expected [0:MAX_EXPECTED-1];

  int tile_count;
  int config_count;
  int segment_count;
  int beat_total;
  logic [31:0] config_background [0:MAX_CONFIGS-1];
  logic [31:0] config_threshold [0:MAX_CONFIGS-1];
  logic [31:0] config_frame [0:MAX_CONFIGS-1];
  int segment_first [0:MAX_SEGMENTS-1];
  int segment_tiles [0:MAX_SEGMENTS-1];
  int tile_beat_offset [0:MAX_TILES-1];
  int tile_beat_count [0:MAX_TILES-1];
  logic tile_row_start [0:MAX_TILES-1];

  // play list: the tiles offered in order, across resets
  int play_count = 0;
  int play_tile [0:MAX_PLAYS-1];
  logic play_undefined [0:MAX_PLAYS-1];
  logic play_segment_start [0:MAX_PLAYS-1];
  int play_lower_epoch [0:MAX_PLAYS-1];
  int play_epoch [0:MAX_PLAYS-1];
  longint play_loaded_edge [0:MAX_PLAYS-1];
  longint play_first_out_edge [0:MAX_PLAYS-1];
  longint play_last_out_edge [0:MAX_PLAYS-1];

  // configuration epochs: the held sets in the order the bench makes them
  int epoch_config [0:MAX_EPOCHS-1];
  int epoch_count = 0;
  int epoch_started = -1;
  int epoch_confirmed = -1;
  int last_matched_epoch = 0;
  int epoch_at_last_load = -1;

  // progress
  longint clk_edges = 0;
  int desc_position = 0;
  int vin_position = 0;
  int vin_beat = 0;
  int out_position = 0;
  int out_beat = 0;
  int descriptors_taken = 0;
  int tiles_loaded = 0;
  int tiles_received = 0;
  int tiles_since_core_reset = 0;
  logic expected_start_error = 1'b0;
  int core_resets = 0;
  int fabric_resets = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_state(input int stream);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (stream + 1);
    if (value == 0)
      value = 32'h1;
    return next_random(next_random(value));
  endfunction

  function automatic int test_draw(input int range);
    test_random = next_random(test_random);
    return int'(test_random % range);
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, at %0t)", message, test_name, seed, $realtime);
      $finish;
    end
  endtask

  task automatic protocol_fault(input string message);
    if (!failed) begin
      $display("BENCH FAIL protocol: %s (test %s, seed %0d, at %0t)", message, test_name, seed, $realtime);
      failed = 1'b1;
      $error("protocol: %s", message);
      $finish;
    end
  endtask

  // clocks
  task automatic run_clk(input int start_ps);
    #(start_ps * 1ps);
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  endtask

  task automatic run_hclk(input int start_ps);
    #(start_ps * 1ps);
    forever begin
      hclk = 1'b1;
      #1250ps;
      hclk = 1'b0;
      #1250ps;
    end
  endtask

  always @(posedge clk)
    clk_edges = clk_edges + 1;

  // case files
  task automatic load_case();
    int word;
    int last_expected;
    logic [2:0] unread;
    string path;
    path = {case_folder, "/index.hex"};
    for (int i = 0; i < MAX_INDEX; i++)
      index_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, index_words);
    if (index_words[0] === 32'hFFFF_FFFF)
      fail({"cannot read ", path});
    tile_count = int'(index_words[0]);
    config_count = int'(index_words[1]);
    segment_count = int'(index_words[2]);
    beat_total = int'(index_words[3]);
    if (tile_count < 1 || tile_count > MAX_TILES || config_count < 1 || config_count > MAX_CONFIGS
        || segment_count < 1 || segment_count > MAX_SEGMENTS || beat_total > MAX_BEATS)
      fail({"sizes in ", path, " are out of range"});
    word = 4;
    for (int c = 0; c < config_count; c++) begin
      config_background[c] = index_words[word];
      config_threshold[c] = index_words[word + 1];
      config_frame[c] = index_words[word + 2];
      word = word + 3;
    end
    for (int s = 0; s < segment_count; s++) begin
      segment_first[s] = int'(index_words[word]);
      segment_tiles[s] = int'(index_words[word + 1]);
      word = word + 2;
    end
    for (int t = 0; t < tile_count; t++) begin
      tile_beat_offset[t] = int'(index_words[word]);
      tile_beat_count[t] = int'(index_words[word + 1]);
      tile_row_start[t] = index_words[word + 2][0];
      word = word + 3;
    end

    // a short file leaves its last entry as it was, so each file is read over two different marks
    last_expected = config_count * tile_count * TILE_BEATS - 1;
    unread = '1;
    for (int pass = 0; pass < 2; pass++) begin
      descriptors[tile_count - 1] = pass ? '1 : '0;
      beats[beat_total - 1] = pass ? '1 : '0;
      expected[last_expected] = pass ? '1 : '0;
      path = {case_folder, "/descriptors.hex"};
      $readmemh(path, descriptors);
      path = {case_folder, "/beats.hex"};
      $readmemh(path, beats);
      path = {case_folder, "/expected.hex"};
      $readmemh(path, expected);
      if (descriptors[tile_count - 1] != (pass ? '1 : '0))
        unread[0] = 1'b0;
      if (beats[beat_total - 1] != (pass ? '1 : '0))
        unread[1] = 1'b0;
      if (expected[last_expected] != (pass ? '1 : '0))
        unread[2] = 1'b0;
    end
    if (unread != '0)
      fail($sformatf("%s: descriptors, beats or expected output (%b) is short or missing", case_folder, unread));
  endtask

  function automatic int config_of_registers(input logic [31:0] background, input logic [31:0] threshold,
                                             input logic [31:0] frame);
    for (int c = 0; c < config_count; c++)
      if (config_background[c] == background && config_threshold[c] == threshold && config_frame[c] == frame)
        return c;
    return -1;
  endfunction

  // epochs
  task automatic epoch_start(input int config_index);
    if (config_index < 0)
      fail("the held set the bench makes has no expected output in this case");
    if (epoch_count == MAX_EPOCHS)
      fail("too many configuration changes for the bench");
    epoch_config[epoch_count] = config_index;
    epoch_started = epoch_count;
    epoch_count = epoch_count + 1;
  endtask

  task automatic epoch_confirm();
    epoch_confirmed = epoch_started;
  endtask

  // play list
  task automatic play_segment(input int segment, input logic after_core_reset);
    int first;
    first = segment_first[segment];
    for (int i = 0; i < segment_tiles[segment]; i++) begin
      if (play_count == MAX_PLAYS)
        fail("too many tiles for the bench");
      play_tile[play_count] = first + i;
      play_segment_start[play_count] = (i == 0);
      play_undefined[play_count] = (i == 0) && after_core_reset && !tile_row_start[first];
      play_lower_epoch[play_count] = (i == 0) ? epoch_at_last_load : -1;
      play_epoch[play_count] = -1;
      play_loaded_edge[play_count] = 0;
      play_first_out_edge[play_count] = 0;
      play_last_out_edge[play_count] = 0;
      play_count = play_count + 1;
    end
    if (after_core_reset)
      expected_start_error = !tile_row_start[first];
  endtask

  // the tiles from first on must use the newest held set alone
  task automatic expect_newest_set(input int first);
    for (int i = first; i < play_count; i++)
      play_lower_epoch[i] = epoch_started;
  endtask

  task automatic play_newest_set(input int segment, input logic after_core_reset);
    int first;
    first = play_count;
    play_segment(segment, after_core_reset);
    expect_newest_set(first);
  endtask

  task automatic wait_output_done();
    wait (out_position == play_count);
  endtask

  // descriptor source
  logic [31:0] desc_random;
  logic desc_rst_n_seen = 1'b0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_position = desc_position + 1;
      descriptors_taken = descriptors_taken + 1;
    end
    desc_random = next_random(desc_random);
    if (!rst_n && desc_rst_n_seen) begin
      desc_position = play_count;
      desc_valid <= 1'b0;
      desc_data <= {desc_random, desc_random[15:0]};
    end else if (!desc_valid || desc_ready) begin
      if (desc_position < play_count && int'(desc_random % 100) >= desc_gap_percent) begin
        desc_valid <= 1'b1;
        desc_data <= descriptors[play_tile[desc_position]];
      end else begin
        desc_valid <= 1'b0;
        desc_data <= {desc_random[15:0], desc_random};
      end
    end
    desc_rst_n_seen = rst_n;
  end

  // vector beat source
  logic [31:0] vin_random;
  logic vin_rst_n_seen = 1'b0;

  always @(posedge clk) begin
    int tile;
    if (vin_valid && vin_ready) begin
      vin_beat = vin_beat + 1;
      if (vin_beat == tile_beat_count[play_tile[vin_position]]) begin
        play_loaded_edge[vin_position] = clk_edges;
        epoch_at_last_load = epoch_confirmed;
        if (vin_position + 1 < MAX_PLAYS && !play_segment_start[vin_position + 1])
          play_lower_epoch[vin_position + 1] = epoch_confirmed;
        vin_position = vin_position + 1;
        vin_beat = 0;
        tiles_loaded = tiles_loaded + 1;
      end
    end
    vin_random = next_random(vin_random);
    if (!rst_n && vin_rst_n_seen) begin
      vin_position = play_count;
      vin_beat = 0;
      vin_valid <= 1'b0;
      vin_data <= {4{vin_random}};
    end else if (!vin_valid || vin_ready) begin
      if (vin_position < play_count && int'(vin_random % 100) >= vin_gap_percent) begin
        tile = play_tile[vin_position];
        vin_valid <= 1'b1;
        vin_data <= beats[tile_beat_offset[tile] + vin_beat];
      end else begin
        vin_valid <= 1'b0;
        vin_data <= {vin_random, ~vin_random, vin_random, ~vin_random};
      end
    end
    vin_rst_n_seen = rst_n;
  end

  // output sink and checker
  logic [31:0] vout_random;
  logic vout_rst_n_seen = 1'b0;
  logic [MAX_EPOCHS-1:0] alive;
  int stall_cycles = 0;
  int lowest_alive;
  int alive_upper;

  function automatic int expected_index(input int epoch, input int tile, input int beat);
    return (epoch_config[epoch] * tile_count + tile) * TILE_BEATS + beat;
  endfunction

  task automatic report_mismatch(input int epoch, input logic [79:0] got);
    int tile;
    logic [79:0] want;
    logic [19:0] want_block;
    logic [19:0] got_block;
    int block;
    string place;
    tile = play_tile[out_position];
    want = expected[expected_index(epoch, tile, out_beat)];
    block = 0;
    for (int k = 3; k >= 0; k--)
      if (want[20 * k +: 20] != got[20 * k +: 20])
        block = k;
    want_block = want[20 * block +: 20];
    got_block = got[20 * block +: 20];
    place = $sformatf("tile %0d (play %0d, descriptor %h), beat %0d, block %0d (tile row %0d, column %0d)", tile,
                      out_position, descriptors[tile], out_beat, block, out_beat / 16, 4 * (out_beat % 16) + block);
    fail($sformatf("mismatch in %s: expected %h got %h (beat expected %h got %h), configuration %0d of epochs %0d to %0d",
                   place, want_block, got_block, want, got, epoch_config[epoch], play_lower_epoch[out_position],
                   epoch_started));
  endtask

  always @(posedge clk) begin
    int tile;
    int lower;
    int upper;
    logic [MAX_EPOCHS-1:0] still;
    if (vout_valid && vout_ready) begin
      stall_cycles = 0;
      if (out_position >= play_count) begin
        fail($sformatf("output beat %h after the last expected tile", vout_data));
      end else begin
        tile = play_tile[out_position];
        if (out_beat == 0) begin
          play_first_out_edge[out_position] = clk_edges;
          lower = play_lower_epoch[out_position];
          if (lower < last_matched_epoch)
            lower = last_matched_epoch;
          if (lower < 0)
            lower = 0;
          upper = epoch_started;
          alive_upper = upper;
          play_lower_epoch[out_position] = lower;
          alive = '0;
          for (int e = lower; e <= upper; e++)
            alive[e] = 1'b1;
          if (alive == '0)
            fail($sformatf("tile %0d (play %0d) has no configuration to match", tile, out_position));
        end
        if (!play_undefined[out_position]) begin
          still = alive;
          lowest_alive = -1;
          for (int e = play_lower_epoch[out_position]; e <= alive_upper; e++) begin
            if (alive[e] && lowest_alive < 0)
              lowest_alive = e;
            if (alive[e] && expected[expected_index(e, tile, out_beat)] != vout_data)
              still[e] = 1'b0;
          end
          if (still == '0)
            report_mismatch(lowest_alive, vout_data);
          alive = still;
        end
        out_beat = out_beat + 1;
        if (out_beat == vout_hold_beat)
          vout_hold_cycles = 64 + int'(vout_random % 192);
        if (out_beat == TILE_BEATS) begin
          play_last_out_edge[out_position] = clk_edges;
          if (!play_undefined[out_position]) begin
            for (int e = alive_upper; e >= play_lower_epoch[out_position]; e--)
              if (alive[e])
                play_epoch[out_position] = e;
            last_matched_epoch = play_epoch[out_position];
          end
          $display("tile %0d (play %0d) out at %0t, configuration %0d, epochs %0d to %0d", tile, out_position,
                   $realtime, play_undefined[out_position] ? -1 : epoch_config[play_epoch[out_position]],
                   play_lower_epoch[out_position], epoch_started);
          out_position = out_position + 1;
          out_beat = 0;
          tiles_received = tiles_received + 1;
          tiles_since_core_reset = tiles_since_core_reset + 1;
        end
      end
    end else if (out_position < play_count && rst_n) begin
      stall_cycles = stall_cycles + 1;
      if (stall_cycles == STALL_LIMIT)
        fail($sformatf("watchdog: no output beat for %0d cycles, waiting for tile %0d (play %0d) beat %0d",
                       STALL_LIMIT, play_tile[out_position], out_position, out_beat));
    end

    vout_random = next_random(vout_random);
    if (!rst_n && vout_rst_n_seen) begin
      if (out_beat != 0)
        $display("note: core reset abandons tile %0d (play %0d) after %0d beats", play_tile[out_position],
                 out_position, out_beat);
      out_position = play_count;
      out_beat = 0;
      tiles_since_core_reset = 0;
      stall_cycles = 0;
      vout_hold_cycles = 0;
      vout_ready <= 1'b0;
    end else if (!rst_n) begin
      vout_ready <= 1'b0;
    end else if (vout_hold_cycles > 0) begin
      vout_hold_cycles = vout_hold_cycles - 1;
      vout_ready <= 1'b0;
    end else begin
      vout_ready <= int'(vout_random % 100) >= vout_stall_percent;
    end
    vout_rst_n_seen = rst_n;
  end

  // interface rules
  int core_low_edges = 0;
  int core_high_edges = 100;
  logic checks_on = 1'b0;
  logic vout_valid_seen = 1'b0;
  logic vout_ready_seen = 1'b0;
  logic [79:0] vout_data_seen;

  logic clear_checked = 1'b0;
  logic vin_ready_risen = 1'b0;
  logic desc_ready_risen = 1'b0;

  always @(posedge clk) begin
    logic in_reset;
    int cycles_after_reset;
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      if (core_high_edges > 2)
        core_low_edges = 0;
    end

    // buffer clear after the core reset, which ends at the second edge after rst_n rises. A ready that
    // rises k cycles after that end is first sampled at the edge after, so k counts from the third edge.
    if (!rst_n && core_low_edges >= 3) begin
      clear_checked = 1'b1;
      vin_ready_risen = 1'b0;
      desc_ready_risen = 1'b0;
    end
    cycles_after_reset = core_high_edges - 3;
    if (checks_on && rst_n && clear_checked && cycles_after_reset >= 0) begin
      if (cycles_after_reset < CLEAR_CYCLES_MIN && (vin_ready !== 1'b0 || desc_ready !== 1'b0))
        protocol_fault($sformatf("vin_ready %b desc_ready %b %0d cycles after the end of the core reset, before %0d",
                                 vin_ready, desc_ready, cycles_after_reset, CLEAR_CYCLES_MIN));
      if (vin_ready === 1'b1)
        vin_ready_risen = 1'b1;
      if (desc_ready === 1'b1)
        desc_ready_risen = 1'b1;
      if (cycles_after_reset == CLEAR_CYCLES_MAX) begin
        if (!vin_ready_risen || !desc_ready_risen)
          protocol_fault($sformatf("vin_ready %s and desc_ready %s %0d cycles after the end of the core reset",
                                   vin_ready_risen ? "risen" : "still low", desc_ready_risen ? "risen" : "still low",
                                   CLEAR_CYCLES_MAX));
        clear_checked = 1'b0;
      end
    end

    // from the third edge after the fall to the second after the rise, the core is held
    in_reset = (!rst_n && core_low_edges >= 3) || (rst_n && core_low_edges >= 3 && core_high_edges <= 2);
    if (checks_on && in_reset && (vin_ready !== 1'b0 || desc_ready !== 1'b0 || vout_valid !== 1'b0))
      protocol_fault($sformatf("core in reset (edge %0d after rst_n fell, %0d after it rose), but vin_ready %b desc_ready %b vout_valid %b",
                               core_low_edges, rst_n ? core_high_edges : 0, vin_ready, desc_ready, vout_valid));
    if (checks_on && rst_n && core_low_edges == 0) begin
      if ($isunknown({vin_ready, desc_ready, vout_valid}))
        protocol_fault($sformatf("unknown on vin_ready %b desc_ready %b vout_valid %b", vin_ready, desc_ready,
                                 vout_valid));
      if (vout_valid_seen && !vout_ready_seen && !vout_valid)
        protocol_fault("vout_valid dropped without a transfer");
      if (vout_valid_seen && !vout_ready_seen && vout_valid && vout_data !== vout_data_seen)
        protocol_fault($sformatf("vout_data changed from %h to %h while valid and not ready", vout_data_seen,
                                 vout_data));
    end
    vout_valid_seen = vout_valid && rst_n && core_low_edges == 0;
    vout_ready_seen = vout_ready;
    vout_data_seen = vout_data;
  end

  int fabric_low_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_low_edges = fabric_low_edges + 1;
    if (checks_on && fabric_low_edges >= 4 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      protocol_fault($sformatf("fabric in reset, but hreadyout %b hresp %b", hreadyout, hresp));
    if (checks_on && hresetn && $isunknown({hreadyout, hresp}))
      protocol_fault($sformatf("unknown on hreadyout %b hresp %b", hreadyout, hresp));
    if (hresetn)
      fabric_low_edges = 0;
  end

  // resets
  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    core_resets = core_resets + 1;
    #(cycles * (clk_high_ps + clk_low_ps) * 1ps);
    rst_n = 1'b1;
    epoch_at_last_load = epoch_confirmed;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    @(posedge hclk);
    hresetn <= #100ps 1'b0;
    fabric_resets = fabric_resets + 1;
    epoch_start(config_of_registers(BACKGROUND_RESET, THRESHOLD_RESET, FRAME_RESET));
    repeat (cycles)
      @(posedge hclk);
    hresetn <= #100ps 1'b1;
    epoch_confirm();
  endtask

  // ahb-lite master
  logic [1:0] op_trans [0:MAX_OPS-1];
  logic op_select [0:MAX_OPS-1];
  logic op_write [0:MAX_OPS-1];
  logic [11:0] op_address [0:MAX_OPS-1];
  logic [2:0] op_size [0:MAX_OPS-1];
  logic [31:0] op_wdata [0:MAX_OPS-1];
  logic op_error [0:MAX_OPS-1];
  logic op_check [0:MAX_OPS-1];
  logic [31:0] op_expect [0:MAX_OPS-1];
  int op_other_wait [0:MAX_OPS-1];
  logic [31:0] op_rdata [0:MAX_OPS-1];
  longint op_edge [0:MAX_OPS-1];
  int op_count = 0;
  logic ahb_aborted = 1'b0;
  logic ahb_busy = 1'b0;
  longint hclk_edges = 0;

  always @(posedge hclk)
    hclk_edges = hclk_edges + 1;

  // one sequence at a time, because a commit can start while the read after a fabric reset runs
  task automatic ahb_clear();
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    op_count = 0;
  endtask

  task automatic ahb_add(input logic [1:0] trans, input logic select, input logic write, input logic [11:0] address,
                         input logic [2:0] size, input logic [31:0] wdata, input logic error, input logic check,
                         input logic [31:0] expect_data);
    if (op_count == MAX_OPS)
      fail("too many ahb transfers in one sequence");
    op_trans[op_count] = trans;
    op_select[op_count] = select;
    op_write[op_count] = write;
    op_address[op_count] = address;
    op_size[op_count] = size;
    op_wdata[op_count] = wdata;
    op_error[op_count] = error;
    op_check[op_count] = check;
    op_expect[op_count] = expect_data;
    op_other_wait[op_count] = 0;
    op_rdata[op_count] = '0;
    op_edge[op_count] = 0;
    op_count = op_count + 1;
  endtask

  task automatic ahb_add_write(input logic [11:0] address, input logic [31:0] data);
    ahb_add(NONSEQ, 1'b1, 1'b1, address, WORD, data, 1'b0, 1'b0, '0);
  endtask

  task automatic ahb_add_read(input logic [11:0] address, input logic check, input logic [31:0] expect_data);
    ahb_add(NONSEQ, 1'b1, 1'b0, address, WORD, '0, 1'b0, check, expect_data);
  endtask

  // procedural code drives inputs 100 ps after the edge, so that the design samples the old value at that
  // edge as it would from a register; an assignment at the edge itself races the design in Verilator
  task automatic ahb_drive_address(input int op);
    if (op < 0) begin
      hsel <= #100ps 1'b0;
      htrans <= #100ps IDLE;
      hwrite <= #100ps 1'b0;
      haddr <= #100ps '0;
      hsize <= #100ps WORD;
    end else begin
      hsel <= #100ps op_select[op];
      htrans <= #100ps op_trans[op];
      hwrite <= #100ps op_write[op];
      haddr <= #100ps op_address[op];
      hsize <= #100ps op_size[op];
    end
  endtask

  // runs the sequence pipelined; with start_now the first address is driven at the current edge
  task automatic ahb_execute(input logic start_now);
    int bus_op;
    int data_op;
    int data_waits;
    int other_waits;
    logic ready;
    ahb_aborted = 1'b0;
    if (!start_now)
      @(posedge hclk);
    bus_op = (op_count > 0) ? 0 : -1;
    data_op = -1;
    data_waits = 0;
    other_waits = 0;
    ahb_drive_address(bus_op);
    while (bus_op >= 0 || data_op >= 0 || other_waits > 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        ahb_drive_address(-1);
        other_slave_wait <= #100ps 1'b0;
        ahb_busy = 1'b0;
        return;
      end
      ready = hready;

      // data phase
      if (data_op >= 0) begin
        if (!ready) begin
          data_waits = data_waits + 1;
          if (!op_error[data_op])
            fail($sformatf("ahb: wait state on the %s of %h, which expects a zero-wait OKAY",
                           op_write[data_op] ? "write" : "read", op_address[data_op]));
          else if (hresp !== 1'b1)
            fail($sformatf("ahb: first cycle of the response to %h has hresp %b, not ERROR", op_address[data_op],
                           hresp));
          else if (data_waits > 1)
            fail($sformatf("ahb: ERROR response to %h is longer than two cycles", op_address[data_op]));
        end else begin
          if (op_error[data_op] && (data_waits != 1 || hresp !== 1'b1))
            fail($sformatf("ahb: transfer %0d (%s of %h, hsize %0d, htrans %b) expects a two-cycle ERROR, got %0d wait cycles and hresp %b",
                           data_op, op_write[data_op] ? "write" : "read", op_address[data_op], op_size[data_op],
                           op_trans[data_op], data_waits, hresp));
          if (!op_error[data_op] && hresp !== 1'b0)
            fail($sformatf("ahb: transfer %0d (%s of %h, htrans %b) expects OKAY, got ERROR", data_op,
                           op_write[data_op] ? "write" : "read", op_address[data_op], op_trans[data_op]));
          op_rdata[data_op] = hrdata;
          if (op_check[data_op] && hrdata !== op_expect[data_op])
            fail($sformatf("ahb: read of %h gave %h, expected %h", op_address[data_op], hrdata,
                           op_expect[data_op]));
          data_op = -1;
          data_waits = 0;
        end
      end
      if (other_waits > 0 && !ready) begin
        other_waits = other_waits - 1;
        if (other_waits == 0)
          other_slave_wait <= #100ps 1'b0;
      end

      // address phase
      if (ready) begin
        if (bus_op >= 0) begin
          op_edge[bus_op] = hclk_edges;
          if (op_select[bus_op]) begin
            data_op = bus_op;
            hwdata <= #100ps op_wdata[bus_op];
          end else begin
            hwdata <= #100ps ~op_wdata[bus_op];
            other_waits = op_other_wait[bus_op];
            if (other_waits > 0)
              other_slave_wait <= #100ps 1'b1;
          end
          bus_op = (bus_op + 1 < op_count) ? bus_op + 1 : -1;
          ahb_drive_address(bus_op);
        end else begin
          hwdata <= #100ps {hwdata[15:0], hwdata[31:16]} ^ 32'h5A5A_A5A5;
        end
      end
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_clear();
    ahb_add_write(address, data);
    ahb_execute(1'b0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_clear();
    ahb_add_read(address, 1'b0, '0);
    ahb_execute(1'b0);
    data = op_rdata[0];
  endtask

  task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expect_data);
    ahb_clear();
    ahb_add_read(address, 1'b1, expect_data);
    ahb_execute(1'b0);
  endtask

  task automatic ahb_idle(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // waits until COMMIT reads 0; gives up quietly when a fabric reset intervenes
  task automatic wait_commit_applied();
    logic [31:0] value;
    for (int i = 0; i < 4000; i++) begin
      ahb_read(COMMIT, value);
      if (ahb_aborted)
        return;
      if (value[0] == 1'b0) begin
        epoch_confirm();
        return;
      end
    end
    fail("COMMIT bit 0 stays set for 4000 reads");
  endtask

  // writes a configuration and its commit in consecutive transfers
  task automatic commit_config(input int config_index, input logic start_now);
    ahb_clear();
    ahb_add_write(BACKGROUND, config_background[config_index]);
    ahb_add_write(THRESHOLD, config_threshold[config_index]);
    ahb_add_write(FRAME, config_frame[config_index]);
    ahb_add_write(COMMIT, 32'h1);
    ahb_add_read(BACKGROUND, 1'b1, config_background[config_index]);
    ahb_add_read(THRESHOLD, 1'b1, config_threshold[config_index]);
    ahb_add_read(FRAME, 1'b1, config_frame[config_index]);
    epoch_start(config_index);
    ahb_execute(start_now);
    if (!ahb_aborted)
      wait_commit_applied();
  endtask

  // STATUS lags the core by a few microseconds at most
  task automatic check_status();
    logic [31:0] value;
    logic [31:0] want;
    want = {15'd0, expected_start_error, tiles_since_core_reset[15:0]};
    for (int i = 0; i < 40; i++) begin
      ahb_read(STATUS, value);
      if (value === want)
        return;
      #250ns;
    end
    fail($sformatf("STATUS reads %h, expected %h (tiles since the core reset, first tile not a row start)", value,
                   want));
  endtask

  // STATUS shows no snapshot until one after the fabric reset has been kept
  task automatic check_status_cleared(input int op);
    if (op_rdata[op] !== 32'h0)
      fail($sformatf("STATUS reads %h in the first hclk cycles after the fabric reset, expected 0", op_rdata[op]));
  endtask

  task automatic read_status_after_fabric_reset();
    if (ahb_busy)
      fail("the bench holds the ahb bus in the first hclk cycle after the fabric reset");
    ahb_clear();
    ahb_add_read(STATUS, 1'b0, '0);
    ahb_execute(1'b1);
    check_status_cleared(0);
  endtask

  // from the first hclk cycle after the fabric reset, while rst_n is still low, STATUS must read 0, because
  // the fabric reset cleared it and the core takes no snapshot in its own reset
  task automatic read_status_in_core_reset(input int reads);
    if (ahb_busy)
      fail("the bench holds the ahb bus in the first hclk cycle after the fabric reset");
    ahb_clear();
    for (int i = 0; i < reads; i++)
      ahb_add_read(STATUS, 1'b0, '0);
    ahb_execute(1'b1);
    for (int i = 0; i < reads; i++)
      if (op_rdata[i] !== 32'h0)
        fail($sformatf("STATUS reads %h in hclk cycle %0d after the fabric reset, while the core is still in reset, expected 0",
                       op_rdata[i], i));
  endtask

  // waits for a clk edge count from now, then a random part of a cycle
  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
    #(test_draw(clk_high_ps + clk_low_ps - 20) * 1ps + 10ps);
  endtask

  // tests
  task automatic start_run(input int segment);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES + test_draw(4))
      @(posedge hclk);
    checks_on = 1'b1;

    // first hclk cycle after the fabric reset
    hresetn <= #100ps 1'b1;
    ahb_clear();
    ahb_add_read(STATUS, 1'b0, '0);
    ahb_add_read(ID, 1'b1, ID_VALUE);
    ahb_add_read(BACKGROUND, 1'b1, BACKGROUND_RESET);
    ahb_add_read(THRESHOLD, 1'b1, THRESHOLD_RESET);
    ahb_add_read(FRAME, 1'b1, FRAME_RESET);
    ahb_add_read(COMMIT, 1'b1, 32'h0);
    ahb_execute(1'b1);
    check_status_cleared(0);

    // the core copies the held set only after its own reset
    commit_config(0, 1'b0);
    play_segment(segment, 1'b1);
    wait_clk(1 + test_draw(8));
    rst_n = 1'b1;
    epoch_at_last_load = epoch_confirmed;
  endtask

  task automatic finish_checks();
    wait_output_done();
    vout_stall_percent = 0;
    repeat (200)
      @(posedge clk);
    if (vout_valid)
      fail("an output beat is offered after the last tile");
    check_status();
  endtask

  task automatic finish_run();
    finish_checks();
    $display("tiles received %0d, core resets %0d, fabric resets %0d, configuration epochs %0d", tiles_received,
             core_resets, fabric_resets, epoch_count);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic test_stream();
    start_run(0);
    finish_run();
  endtask

  task automatic test_workload();
    longint first_end;
    longint last_end;
    real rate;
    real first_end_ns;
    start_run(0);
    wait (out_position >= 1);
    first_end_ns = $realtime;
    wait_output_done();
    first_end = play_last_out_edge[0];
    last_end = play_last_out_edge[play_count - 1];
    if (play_count < 2 || last_end <= first_end)
      fail("the workload needs at least two tiles");
    rate = real'((play_count - 1) * TILE_SOURCES) / real'(LANES * (last_end - first_end));
    $display("workload: %0d tiles after the first in %0d cycles", play_count - 1, last_end - first_end);
    $display("FIGURE lane_rate %0.4f", rate);
    $display("FIGURE rate_start_ns %0.1f", first_end_ns);
    $display("FIGURE rate_end_ns %0.1f", $realtime);
    finish_run();
  endtask

  // rst_n mid-traffic, restart on a tile that is not a row start, a quiet reset, both resets together, and
  // both in the power-up order
  task automatic test_core_reset();
    start_run(0);
    wait (tiles_received >= 1);
    wait_clk(test_draw(4000));
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        repeat (2)
          @(posedge clk);
        play_segment(1, 1'b1);
      end
    join
    wait_output_done();
    check_status();

    // between tiles, longer than the minimum
    wait_clk(test_draw(100));
    fork
      core_reset_pulse(CORE_RESET_CYCLES + 6 + test_draw(20));
      begin
        repeat (2)
          @(posedge clk);
        play_segment(2, 1'b1);
      end
    join
    wait (out_position > play_count - segment_tiles[2]);
    wait_clk(test_draw(3000));

    // both resets together
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        fabric_reset_pulse(FABRIC_RESET_CYCLES);
        read_status_after_fabric_reset();
        commit_config(0, 1'b1);
      end
      begin
        repeat (2)
          @(posedge clk);
        play_segment(3, 1'b1);
      end
    join
    wait_output_done();
    check_status();

    // both resets as at power-up, with rst_n held until after hresetn
    wait_clk(test_draw(100));
    rst_n = 1'b0;
    core_resets = core_resets + 1;
    fork
      begin
        fabric_reset_pulse(FABRIC_RESET_CYCLES);
        read_status_in_core_reset(24);
      end
      begin
        repeat (2)
          @(posedge clk);
        play_segment(3, 1'b1);
      end
    join
    commit_config(0, 1'b0);
    wait_clk(test_draw(8));
    rst_n = 1'b1;
    epoch_at_last_load = epoch_confirmed;
    finish_checks();
    check_idle_commit();
    finish_run();
  endtask

  // a set committed while the core is idle, or after its reset and before the first descriptor, reaches
  // the next tile
  task automatic check_idle_commit();
    case_folder = "tests/cases/idle_commit";
    $display("case %s", case_folder);
    load_case();
    start_run(0);
    expect_newest_set(play_count - segment_tiles[0]);
    wait_output_done();

    // idle
    commit_config(1, 1'b0);
    play_newest_set(1, 1'b0);
    wait_output_done();

    // commit after the core reset ends, before the first descriptor
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_clk(40 + test_draw(100));
    commit_config(0, 1'b0);
    play_newest_set(1, 1'b1);
  endtask

  // waits until a tile must have copied the held set as it is now: the tile after one that loads from now on
  task automatic wait_held_set_used();
    int position;
    position = vin_position;
    wait (vin_position > position || vin_position == play_count);
    wait (out_position > position + 1 || (out_position == position + 1 && out_beat > 0) || out_position == play_count);
  endtask

  // hresetn mid-traffic, with an AHB write and read in the first hclk cycle after it
  task automatic test_fabric_reset();
    logic [31:0] value;
    logic stop_polling;
    start_run(0);
    wait (out_position >= 1);
    stop_polling = 1'b0;
    fork
      begin
        while (!stop_polling) begin
          ahb_read(STATUS, value);
          if (ahb_aborted)
            break;
        end
      end
      begin
        wait_clk(test_draw(3000));
        fabric_reset_pulse(FABRIC_RESET_CYCLES);
        stop_polling = 1'b1;
        ahb_clear();
        ahb_add_write(BACKGROUND, 32'h0000_1234);
        ahb_add_read(STATUS, 1'b0, '0);
        ahb_add_read(BACKGROUND, 1'b1, 32'h0000_1234);
        ahb_add_read(THRESHOLD, 1'b1, THRESHOLD_RESET);
        ahb_add_read(FRAME, 1'b1, FRAME_RESET);
        ahb_add_read(COMMIT, 1'b1, 32'h0);
        ahb_execute(1'b1);
        check_status_cleared(1);
      end
    join

    wait_held_set_used();
    commit_config(1, 1'b0);

    // a longer one, from a random phase of hclk
    wait_held_set_used();
    wait_clk(test_draw(1000));
    hresetn = 1'b0;
    fabric_resets = fabric_resets + 1;
    epoch_start(config_of_registers(BACKGROUND_RESET, THRESHOLD_RESET, FRAME_RESET));
    #((FABRIC_RESET_CYCLES + 5) * HCLK_PERIOD_NS * 1ns);
    @(posedge hclk);
    hresetn <= #100ps 1'b1;
    epoch_confirm();
    read_status_after_fabric_reset();
    wait_held_set_used();
    commit_config(0, 1'b0);
    finish_run();
  endtask

  // reference points for a reset or a commit around the configuration copy of the second tile
  longint copy_lead = 300;

  task automatic wait_reference(input int play, input int reference, input int offset);
    case (reference)
      0: wait (desc_position > play + 1);
      1: wait (vin_position > play + 1);
      2: begin
        wait (vin_position > play);
        repeat (copy_lead > 250 ? copy_lead - 250 : 0)
          @(posedge clk);
      end
      default: begin
        wait (vin_position > play);
        repeat (test_draw(3000))
          @(posedge clk);
      end
    endcase
    wait_clk(offset);
  endtask

  // each reset at its minimum length across both handshakes, with a commit close by
  task automatic test_handshake();
    int iterations;
    int play;
    int kind;
    int reference;
    int reset_offset;
    int commit_offset;
    int next_config;
    logic core_was_reset;
    iterations = 36;
    next_config = 1;
    start_run(0);
    for (int i = 0; i < iterations; i++) begin
      play = play_count - segment_tiles[0];
      kind = i % 3;
      reference = test_draw(4);
      reset_offset = (reference == 2) ? test_draw(250) : test_draw(80);
      commit_offset = reset_offset - 40 + test_draw(50);
      if (commit_offset < 0)
        commit_offset = 0;
      core_was_reset = 1'b0;
      fork
        begin
          wait_reference(play, reference, commit_offset);
          if (hresetn)
            commit_config(next_config, 1'b0);
        end
        begin
          wait_reference(play, reference, reset_offset);
          case (kind)
            0: begin
              core_reset_pulse(CORE_RESET_CYCLES);
              core_was_reset = 1'b1;
            end
            1: begin
              fabric_reset_pulse(FABRIC_RESET_CYCLES);
              read_status_after_fabric_reset();
            end
            default: begin
              fork
                core_reset_pulse(CORE_RESET_CYCLES);
                begin
                  fabric_reset_pulse(FABRIC_RESET_CYCLES);
                  read_status_after_fabric_reset();
                end
              join
              core_was_reset = 1'b1;
            end
          endcase
        end
      join
      next_config = (next_config + 1) % 3;
      if (!core_was_reset) begin
        wait_output_done();
        if (play_first_out_edge[play] > play_loaded_edge[play])
          copy_lead = play_first_out_edge[play] - play_loaded_edge[play];
      end
      if (kind != 0)
        commit_config(next_config, 1'b0);
      next_config = (next_config + 1) % 3;
      check_status();
      play_segment(0, core_was_reset);
    end
    finish_run();
  endtask

  // every register, read-back, every ERROR case, and commits while copies are pending
  task automatic test_registers();
    logic [31:0] value;
    start_run(0);
    wait (descriptors_taken >= 1);

    // identifier and read-only registers
    ahb_clear();
    ahb_add_read(ID, 1'b1, ID_VALUE);
    ahb_add(NONSEQ, 1'b1, 1'b1, ID, WORD, 32'hFFFF_FFFF, 1'b1, 1'b0, '0);
    ahb_add_read(ID, 1'b1, ID_VALUE);
    ahb_add(NONSEQ, 1'b1, 1'b1, STATUS, WORD, 32'hFFFF_FFFF, 1'b1, 1'b0, '0);
    ahb_add_read(COMMIT, 1'b0, '0);
    ahb_execute(1'b0);

    // writable bits, and a read in the cycle after each write
    ahb_clear();
    ahb_add_write(BACKGROUND, 32'hFFFF_FFFF);
    ahb_add_read(BACKGROUND, 1'b1, 32'h0000_FFFF);
    ahb_add_write(THRESHOLD, 32'hFFFF_FFFF);
    ahb_add_read(THRESHOLD, 1'b1, 32'h0000_01FF);
    ahb_add_write(FRAME, 32'hFFFF_FFFF);
    ahb_add_read(FRAME, 1'b1, 32'h07FF_07FF);
    ahb_add_write(BACKGROUND, 32'h5A5A_A5A5);
    ahb_add_write(THRESHOLD, 32'hA5A5_5A5A);
    ahb_add_write(FRAME, 32'h5A5A_A5A5);
    ahb_add_read(BACKGROUND, 1'b1, 32'h0000_A5A5);
    ahb_add_read(THRESHOLD, 1'b1, 32'h0000_005A);
    ahb_add_read(FRAME, 1'b1, 32'h025A_05A5);
    ahb_add(SEQ, 1'b1, 1'b1, BACKGROUND, WORD, 32'h0000_0102, 1'b0, 1'b0, '0);
    ahb_add(SEQ, 1'b1, 1'b0, BACKGROUND, WORD, '0, 1'b0, 1'b1, 32'h0000_0102);
    ahb_execute(1'b0);

    // ERROR cases change nothing
    ahb_clear();
    for (int size = 0; size < 8; size++)
      if (size != WORD) begin
        ahb_add(NONSEQ, 1'b1, 1'b1, BACKGROUND, size[2:0], 32'h0000_7777, 1'b1, 1'b0, '0);
        ahb_add(NONSEQ, 1'b1, 1'b0, THRESHOLD, size[2:0], '0, 1'b1, 1'b0, '0);
      end
    ahb_add_read(BACKGROUND, 1'b1, 32'h0000_0102);
    for (int offset = 1; offset < 4; offset++) begin
      ahb_add(NONSEQ, 1'b1, 1'b1, BACKGROUND + offset[11:0], WORD, 32'h0000_6666, 1'b1, 1'b0, '0);
      ahb_add(NONSEQ, 1'b1, 1'b0, THRESHOLD + offset[11:0], WORD, '0, 1'b1, 1'b0, '0);
    end
    ahb_add_read(BACKGROUND, 1'b1, 32'h0000_0102);
    ahb_execute(1'b0);
    ahb_clear();
    ahb_add(NONSEQ, 1'b1, 1'b1, 12'h018, WORD, 32'h1, 1'b1, 1'b0, '0);
    ahb_add(NONSEQ, 1'b1, 1'b0, 12'h018, WORD, '0, 1'b1, 1'b0, '0);
    ahb_add(NONSEQ, 1'b1, 1'b0, 12'h01C, WORD, '0, 1'b1, 1'b0, '0);
    ahb_add(NONSEQ, 1'b1, 1'b1, 12'h104, WORD, 32'h1, 1'b1, 1'b0, '0);
    ahb_add(NONSEQ, 1'b1, 1'b0, 12'h810, WORD, '0, 1'b1, 1'b0, '0);
    ahb_add(NONSEQ, 1'b1, 1'b1, 12'hFFC, WORD, 32'h1, 1'b1, 1'b0, '0);
    ahb_add(NONSEQ, 1'b1, 1'b1, 12'h410, WORD, 32'h1, 1'b1, 1'b0, '0);
    ahb_add_read(COMMIT, 1'b1, 32'h0);
    ahb_add_read(BACKGROUND, 1'b1, 32'h0000_0102);
    ahb_execute(1'b0);

    // IDLE and BUSY, another slave's transfer, and another slave's wait state
    ahb_clear();
    ahb_add(IDLE, 1'b1, 1'b1, BACKGROUND, WORD, 32'h0000_3333, 1'b0, 1'b0, '0);
    ahb_add(BUSY, 1'b1, 1'b1, BACKGROUND, WORD, 32'h0000_4444, 1'b0, 1'b0, '0);
    ahb_add(NONSEQ, 1'b0, 1'b1, BACKGROUND, WORD, 32'h0000_5555, 1'b0, 1'b0, '0);
    ahb_add_read(BACKGROUND, 1'b1, 32'h0000_0102);
    ahb_add(NONSEQ, 1'b0, 1'b1, THRESHOLD, WORD, 32'h0000_0199, 1'b0, 1'b0, '0);
    ahb_add_write(THRESHOLD, 32'h0000_0123);
    ahb_add_read(THRESHOLD, 1'b1, 32'h0000_0123);
    op_other_wait[4] = 2;
    ahb_execute(1'b0);

    // staging writes do not reach the core without a commit
    ahb_clear();
    ahb_add_write(BACKGROUND, config_background[2] ^ 32'h0000_0808);
    ahb_add_write(THRESHOLD, 32'h0);
    ahb_add_write(FRAME, 32'h0010_0010);
    ahb_execute(1'b0);
    wait (tiles_loaded >= 2);

    // commits during traffic, each written in consecutive transfers
    commit_config(1, 1'b0);
    wait (tiles_loaded >= 3);
    wait_clk(test_draw(500));
    commit_config(2, 1'b0);

    // two commit requests merge into one
    wait (tiles_loaded >= 4);
    wait_clk(test_draw(500));
    ahb_clear();
    ahb_add_write(BACKGROUND, config_background[1]);
    ahb_add_write(THRESHOLD, config_threshold[1]);
    ahb_add_write(FRAME, config_frame[1]);
    ahb_add_write(COMMIT, 32'h1);
    ahb_add_write(COMMIT, 32'h1);
    epoch_start(1);
    ahb_execute(1'b0);
    wait_commit_applied();

    // a commit close to every copy that is left
    for (int i = 0; i < 4; i++) begin
      wait_clk(test_draw(3000));
      commit_config(i % 3, 1'b0);
    end
    finish_checks();
    check_commit_then_stage();
    finish_run();
  endtask

  // a commit while the block is idle takes the set staged before it, and none of the staging writes in
  // the transfers right after it
  task automatic check_commit_then_stage();
    case_folder = "tests/cases/commit_then_stage";
    $display("case %s", case_folder);
    load_case();
    start_run(0);
    expect_newest_set(play_count - segment_tiles[0]);
    wait_output_done();

    // commit, then the other set staged in the next three transfers
    ahb_read_check(COMMIT, 32'h0);
    ahb_clear();
    ahb_add_write(COMMIT, 32'h1);
    ahb_add_write(BACKGROUND, config_background[1]);
    ahb_add_write(THRESHOLD, config_threshold[1]);
    ahb_add_write(FRAME, config_frame[1]);
    ahb_add_read(BACKGROUND, 1'b1, config_background[1]);
    ahb_add_read(THRESHOLD, 1'b1, config_threshold[1]);
    ahb_add_read(FRAME, 1'b1, config_frame[1]);
    epoch_start(0);
    ahb_execute(1'b0);
    wait_commit_applied();

    // the first tile copies the held set after these transfers, the second after the first one drains
    for (int segment = 1; segment < 3; segment++) begin
      play_newest_set(segment, 1'b0);
      wait_output_done();
    end

    // an idle commit is applied in its own data phase
    ahb_clear();
    ahb_add_write(COMMIT, 32'h1);
    ahb_add_read(COMMIT, 1'b1, 32'h0);
    epoch_start(1);
    ahb_execute(1'b0);
    epoch_confirm();
    play_newest_set(3, 1'b0);
  endtask

  task automatic run_test();
    case (test_name)
      "smooth": test_stream();
      "workload": test_workload();
      "stalls": begin
        desc_gap_percent = 50;
        vin_gap_percent = 30;
        vout_stall_percent = 40;
        vout_hold_beat = 200;
        test_stream();
      end
      "edges": begin
        vin_gap_percent = 10;
        vout_stall_percent = 20;
        test_stream();
      end
      "collide": test_stream();
      "cover": begin
        vout_stall_percent = 10;
        test_stream();
      end
      "apron": begin
        vin_gap_percent = 10;
        vout_stall_percent = 10;
        test_stream();
      end
      "core_reset": begin
        vin_gap_percent = 10;
        vout_stall_percent = 20;
        test_core_reset();
      end
      "fabric_reset": begin
        vout_stall_percent = 10;
        test_fabric_reset();
      end
      "handshake": test_handshake();
      "registers": begin
        vin_gap_percent = 20;
        vout_stall_percent = 20;
        test_registers();
      end
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smooth";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = {"tests/cases/", test_name};
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    test_random = seed_state(0);
    desc_random = seed_state(1);
    vin_random = seed_state(2);
    vout_random = seed_state(3);
    $display("test %s, seed %0d, clk %0d ps, hclk 2500 ps, case %s", test_name, seed, clk_high_ps + clk_low_ps,
             case_folder);
    load_case();
    fork
      run_clk(1 + test_draw(clk_high_ps + clk_low_ps - 1));
      run_hclk(1 + test_draw(2499));
    join_none
    watchdog_us = (test_name == "handshake") ? 2000.0 : 200.0 + 40.0 * tile_count;
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run not finished after %0.0f us, %0d of %0d tiles received", watchdog_us,
                       out_position, play_count));
      end
    join_none
    run_test();
  end

endmodule
