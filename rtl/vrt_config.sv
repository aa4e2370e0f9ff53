module vrt_config (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        write_background,
  input  logic        write_threshold,
  input  logic        write_frame,
  input  logic        write_commit,
  input  logic [26:0] write_data,
  output logic [15:0] staged_background,
  output logic [8:0]  staged_threshold,
  output logic [10:0] staged_width,
  output logic [10:0] staged_height,
  output logic        commit_pending,
  output logic [15:0] reported_tiles,
  output logic        reported_start_error,

  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_request,
  output logic        cfg_ready,
  output logic [15:0] cfg_background,
  output logic [8:0]  cfg_threshold,
  output logic [10:0] cfg_width,
  output logic [10:0] cfg_height,
  input  logic [15:0] status_tiles,
  input  logic        status_start_error
);

  localparam logic [15:0] BACKGROUND_RESET = 16'h0000;
  localparam logic [8:0] THRESHOLD_RESET = 9'h010;
  localparam logic [10:0] WIDTH_RESET = 11'd1920;
  localparam logic [10:0] HEIGHT_RESET = 11'd1080;

  // a copy is kept once the synchronised acknowledge has stayed high for the
  // synchroniser depth plus one cycle after it
  localparam int KEEP_CYCLES = 3;
  localparam logic [1:0] KEEP_COUNT = 2'(KEEP_CYCLES - 1);

  logic        background_clk;
  logic        threshold_clk;
  logic        frame_clk;
  logic [15:0] background_next;
  logic [8:0]  threshold_next;
  logic [10:0] width_next;
  logic [10:0] height_next;

  logic        held_clk;
  logic [15:0] held_background;
  logic [8:0]  held_threshold;
  logic [10:0] held_width;
  logic [10:0] held_height;
  logic        commit_request;
  logic        commit_apply;

  logic        config_request;
  logic        config_request_sync;
  logic        config_acknowledge;
  logic        config_acknowledge_sync;
  logic        config_pending;
  logic        config_start;
  logic        config_copied;
  logic [1:0]  config_count;
  logic        config_capture;
  logic        config_keep;
  logic        capture_clk;
  logic [15:0] capture_background;
  logic [8:0]  capture_threshold;
  logic [10:0] capture_width;
  logic [10:0] capture_height;
  logic        cfg_clk;

  logic        status_request;
  logic        status_request_sync;
  logic        status_acknowledge;
  logic        status_acknowledge_sync;
  logic        snapshot_clk;
  logic [15:0] snapshot_tiles;
  logic        snapshot_start_error;
  logic        status_copied;
  logic [1:0]  status_count;
  logic        status_capture;
  logic        status_keep;
  logic        status_capture_clk;
  logic [15:0] capture_tiles;
  logic        capture_start_error;
  logic        reported_clk;

  // staging registers
  vrt_clock_gate background_gate (
    .clk(hclk),
    .enable(write_background | hreset),
    .test_enable(scan_en),
    .gated_clk(background_clk)
  );

  vrt_clock_gate threshold_gate (
    .clk(hclk),
    .enable(write_threshold | hreset),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  vrt_clock_gate frame_gate (
    .clk(hclk),
    .enable(write_frame | hreset),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge background_clk) begin
    if (hreset) begin
      staged_background <= BACKGROUND_RESET;
    end else begin
      staged_background <= write_data[15:0];
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (hreset) begin
      staged_threshold <= THRESHOLD_RESET;
    end else begin
      staged_threshold <= write_data[8:0];
    end
  end

  always_ff @(posedge frame_clk) begin
    if (hreset) begin
      staged_width <= WIDTH_RESET;
      staged_height <= HEIGHT_RESET;
    end else begin
      staged_width <= write_data[10:0];
      staged_height <= write_data[26:16];
    end
  end

  // a commit applied at the end of a staging write takes the written value
  assign background_next = write_background ? write_data[15:0] : staged_background;
  assign threshold_next = write_threshold ? write_data[8:0] : staged_threshold;
  assign width_next = write_frame ? write_data[10:0] : staged_width;
  assign height_next = write_frame ? write_data[26:16] : staged_height;

  // a commit applies in its own data phase unless the configuration is
  // acknowledged. One that waits loads the staged values of the cycle in
  // which it applies.
  assign commit_request = write_commit & write_data[0];
  assign commit_apply = (commit_pending | commit_request) & ~config_acknowledge;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_pending | commit_request) & ~commit_apply;
    end
  end

  // held set
  vrt_clock_gate held_gate (
    .clk(hclk),
    .enable(commit_apply | hreset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (hreset) begin
      held_background <= BACKGROUND_RESET;
      held_threshold <= THRESHOLD_RESET;
      held_width <= WIDTH_RESET;
      held_height <= HEIGHT_RESET;
    end else begin
      held_background <= background_next;
      held_threshold <= threshold_next;
      held_width <= width_next;
      held_height <= height_next;
    end
  end

  // configuration acknowledge, fabric side
  vrt_sync config_request_synchroniser (
    .clk(hclk),
    .reset(hreset),
    .d(config_request),
    .q(config_request_sync)
  );

  always_ff @(posedge hclk) begin
    if (hreset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync & (config_acknowledge | ~commit_apply);
    end
  end

  // configuration request, core side
  vrt_sync config_acknowledge_synchroniser (
    .clk(clk),
    .reset(reset),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  assign config_start = config_pending & ~config_request & ~config_acknowledge_sync;
  assign config_capture = config_request & config_acknowledge_sync & ~config_copied;
  assign config_keep = config_copied & config_acknowledge_sync & (config_count == KEEP_COUNT);

  // a request that arrives during a copy waits in config_pending. A copy is
  // discarded if the synchronised acknowledge drops before it is kept, and
  // the request stays up for a new acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b0;
      config_request <= 1'b0;
      config_copied <= 1'b0;
      config_count <= 2'd0;
      cfg_ready <= 1'b0;
    end else begin
      config_pending <= (config_pending | cfg_request) & ~config_start;
      config_request <= (config_request & ~config_keep) | config_start;
      config_copied <= config_capture | (config_copied & config_acknowledge_sync & ~config_keep);
      config_count <= config_copied ? config_count + 2'd1 : 2'd0;
      cfg_ready <= config_keep;
    end
  end

  // copy of the held set, without reset so that nothing sits on the
  // crossing path
  vrt_clock_gate capture_gate (
    .clk(clk),
    .enable(config_capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_background <= held_background;
    capture_threshold <= held_threshold;
    capture_width <= held_width;
    capture_height <= held_height;
  end

  // kept set
  vrt_clock_gate cfg_gate (
    .clk(clk),
    .enable(config_keep | reset),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      cfg_background <= BACKGROUND_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_width <= WIDTH_RESET;
      cfg_height <= HEIGHT_RESET;
    end else begin
      cfg_background <= capture_background;
      cfg_threshold <= capture_threshold;
      cfg_width <= capture_width;
      cfg_height <= capture_height;
    end
  end

  // status snapshot, core side
  vrt_sync status_request_synchroniser (
    .clk(clk),
    .reset(reset),
    .d(status_request),
    .q(status_request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  // snapshot, without reset so that nothing sits on the crossing path
  vrt_clock_gate snapshot_gate (
    .clk(clk),
    .enable(status_request_sync & ~status_acknowledge),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_tiles <= status_tiles;
    snapshot_start_error <= status_start_error;
  end

  // status request, fabric side
  vrt_sync status_acknowledge_synchroniser (
    .clk(hclk),
    .reset(hreset),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  assign status_capture = status_request & status_acknowledge_sync & ~status_copied;
  assign status_keep = status_copied & status_acknowledge_sync & (status_count == KEEP_COUNT);

  always_ff @(posedge hclk) begin
    if (hreset) begin
      status_request <= 1'b0;
      status_copied <= 1'b0;
      status_count <= 2'd0;
    end else begin
      status_request <= status_request ? ~status_keep : ~status_acknowledge_sync;
      status_copied <= status_capture | (status_copied & status_acknowledge_sync & ~status_keep);
      status_count <= status_copied ? status_count + 2'd1 : 2'd0;
    end
  end

  // copy of the snapshot, without reset like the snapshot
  vrt_clock_gate status_capture_gate (
    .clk(hclk),
    .enable(status_capture),
    .test_enable(scan_en),
    .gated_clk(status_capture_clk)
  );

  always_ff @(posedge status_capture_clk) begin
    capture_tiles <= snapshot_tiles;
    capture_start_error <= snapshot_start_error;
  end

  // STATUS
  vrt_clock_gate reported_gate (
    .clk(hclk),
    .enable(status_keep | hreset),
    .test_enable(scan_en),
    .gated_clk(reported_clk)
  );

  always_ff @(posedge reported_clk) begin
    if (hreset) begin
      reported_tiles <= 16'd0;
      reported_start_error <= 1'b0;
    end else begin
      reported_tiles <= capture_tiles;
      reported_start_error <= capture_start_error;
    end
  end

endmodule
