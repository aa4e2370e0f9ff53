module vrt #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [127:0] vin_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  // bits 47:20 are reserved or carry the frame start, which no unit uses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [79:0]  vout_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  // the chains are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int TAG_BITS = 3;

  logic                         reset;
  logic                         hreset;

  logic                         write_background;
  logic                         write_threshold;
  logic                         write_frame;
  logic                         write_commit;
  logic [26:0]                  write_data;
  logic [15:0]                  staged_background;
  logic [8:0]                   staged_threshold;
  logic [10:0]                  staged_width;
  logic [10:0]                  staged_height;
  logic                         commit_pending;
  logic [15:0]                  reported_tiles;
  logic                         reported_start_error;
  logic                         cfg_request;
  logic                         cfg_ready;
  logic [15:0]                  cfg_background;
  logic [8:0]                   cfg_threshold;
  logic [10:0]                  cfg_width;
  logic [10:0]                  cfg_height;
  logic [15:0]                  status_tiles;
  logic                         status_start_error;

  logic [15:0]                  window_write_valid;
  logic [1:0][7:0]              window_write_address;
  logic [1:0][127:0]            window_write_data;
  logic [15:0]                  source_valid;
  logic [15:0]                  source_ready;
  logic [7:0]                   source_address;
  logic [15:0]                  source_data_valid;
  logic [15:0]                  lookup_data_valid;
  logic [15:0][63:0]            window_data;
  logic [15:0]                  bank_valid;
  logic [15:0]                  bank_ready;
  logic [15:0][7:0]             bank_address;

  logic                         loaded_valid;
  logic                         loaded_take;
  logic [7:0]                   loaded_phase;
  logic [4:0]                   loaded_column;
  logic [5:0]                   loaded_row;
  logic [2:0]                   loaded_segment;
  logic                         project_valid;
  logic [4:0]                   project_column;

  logic                         buffer_free;
  logic                         tile_start;
  logic [48:0]                  tile_info;
  logic                         tile_end;
  logic                         clear_done;
  logic [7:0]                   tile_phase;
  logic [4:0]                   tile_column;
  logic [5:0]                   tile_row;
  logic [15:0]                  tile_background;
  logic [8:0]                   tile_threshold;
  logic [10:0]                  tile_width;
  logic [10:0]                  tile_height;

  logic [LANES-1:0]             lane_source_valid;
  logic [LANES-1:0]             lane_source_ready;
  logic [LANES-1:0][31:0]       lane_source_data;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             lookup_valid;
  logic [LANES-1:0]             lookup_ready;
  logic [LANES-1:0][3:0]        lookup_bank;
  logic [LANES-1:0][7:0]        lookup_address;
  logic [LANES-1:0][1:0]        lookup_select;
  logic [LANES-1:0][TAG_BITS-1:0] lookup_tag;
  logic [LANES-1:0]             reply_valid;
  logic [LANES-1:0][TAG_BITS-1:0] reply_tag;
  logic [LANES-1:0][15:0]       reply_vector;
  logic                         lookup_busy;
  logic [LANES-1:0]             update_valid;
  logic [LANES-1:0]             update_ready;
  logic [LANES-1:0][41:0]       update_data;
  logic                         fill_start;
  logic [48:0]                  fill_info;
  logic [5:0]                   fill_row;
  logic [5:0]                   fill_word;
  logic [3:0]                   fill_read;
  logic [3:0]                   fill_write;
  logic [3:0][7:0]              fill_address;
  logic [3:0][37:0]             fill_read_data;
  logic [15:0]                  fill_apron;
  logic                         fill_done;
  logic                         fill_vout_valid;

  assign scan_out = '0;

  // vout_valid drops in the first cycle of a reset, before the fill stage flops are reset
  assign vout_valid = fill_vout_valid & ~reset;

  // resets
  vrt_reset_sync #(
    .IMMEDIATE_RELEASE(0)
  ) u_core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

  vrt_reset_sync #(
    .IMMEDIATE_RELEASE(1)
  ) u_fabric_reset_sync (
    .clk(hclk),
    .reset_n_pin(hresetn),
    .scan_mode(scan_mode),
    .reset(hreset)
  );

  // configuration and status
  vrt_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hreset(hreset),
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
    .write_background(write_background),
    .write_threshold(write_threshold),
    .write_frame(write_frame),
    .write_commit(write_commit),
    .write_data(write_data),
    .staged_background(staged_background),
    .staged_threshold(staged_threshold),
    .staged_width(staged_width),
    .staged_height(staged_height),
    .commit_pending(commit_pending),
    .reported_tiles(reported_tiles),
    .reported_start_error(reported_start_error)
  );

  vrt_config u_config (
    .hclk(hclk),
    .hreset(hreset),
    .write_background(write_background),
    .write_threshold(write_threshold),
    .write_frame(write_frame),
    .write_commit(write_commit),
    .write_data(write_data),
    .staged_background(staged_background),
    .staged_threshold(staged_threshold),
    .staged_width(staged_width),
    .staged_height(staged_height),
    .commit_pending(commit_pending),
    .reported_tiles(reported_tiles),
    .reported_start_error(reported_start_error),
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_request(cfg_request),
    .cfg_ready(cfg_ready),
    .cfg_background(cfg_background),
    .cfg_threshold(cfg_threshold),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .status_tiles(status_tiles),
    .status_start_error(status_start_error)
  );

  // window loader and banks
  vrt_window_loader u_window_loader (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data[19:0]),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vin_data(vin_data),
    .write_valid(window_write_valid),
    .write_address(window_write_address),
    .write_data(window_write_data),
    .loaded_valid(loaded_valid),
    .loaded_take(loaded_take),
    .loaded_phase(loaded_phase),
    .loaded_column(loaded_column),
    .loaded_row(loaded_row),
    .loaded_segment(loaded_segment),
    .project_valid(project_valid),
    .project_column(project_column),
    .status_start_error(status_start_error)
  );

  // a loader write has the first priority at a bank, so write_ready is always high
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < 8; b++) begin : g_window_forward
    vrt_window_bank u_window_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write_valid(window_write_valid[8 + b]),
      .write_ready(),
      .write_address(window_write_address[1]),
      .write_data(window_write_data[1][64 * (b / 4) +: 64]),
      .lookup_valid(bank_valid[8 + b]),
      .lookup_ready(bank_ready[8 + b]),
      .lookup_address(bank_address[8 + b]),
      .source_valid(source_valid[8 + b]),
      .source_ready(source_ready[8 + b]),
      .source_address(source_address),
      .lookup_data_valid(lookup_data_valid[8 + b]),
      .source_data_valid(source_data_valid[8 + b]),
      .read_data(window_data[8 + b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_window_backward
    vrt_window_bank u_window_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write_valid(window_write_valid[b]),
      .write_ready(),
      .write_address(window_write_address[0]),
      .write_data(window_write_data[0][64 * (b / 4) +: 64]),
      .lookup_valid(bank_valid[b]),
      .lookup_ready(bank_ready[b]),
      .lookup_address(bank_address[b]),
      .source_valid(source_valid[b]),
      .source_ready(source_ready[b]),
      .source_address(source_address),
      .lookup_data_valid(lookup_data_valid[b]),
      .source_data_valid(source_data_valid[b]),
      .read_data(window_data[b])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // source sequencer
  vrt_source_sequencer #(
    .LANES(LANES)
  ) u_source_sequencer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .loaded_valid(loaded_valid),
    .loaded_take(loaded_take),
    .loaded_phase(loaded_phase),
    .loaded_column(loaded_column),
    .loaded_row(loaded_row),
    .loaded_segment(loaded_segment),
    .project_valid(project_valid),
    .project_column(project_column),
    .cfg_request(cfg_request),
    .cfg_ready(cfg_ready),
    .cfg_background(cfg_background),
    .cfg_threshold(cfg_threshold),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .buffer_free(buffer_free),
    .tile_start(tile_start),
    .tile_info(tile_info),
    .tile_end(tile_end),
    .tile_phase(tile_phase),
    .tile_column(tile_column),
    .tile_row(tile_row),
    .tile_background(tile_background),
    .tile_threshold(tile_threshold),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_address(source_address),
    .source_data_valid(source_data_valid),
    .read_data(window_data),
    .lane_valid(lane_source_valid),
    .lane_ready(lane_source_ready),
    .lane_data(lane_source_data),
    .lane_busy(lane_busy),
    .lookup_busy(lookup_busy)
  );

  // projection lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vrt_projection_lane #(
      .TAG_BITS(TAG_BITS)
    ) u_projection_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .tile_phase(tile_phase),
      .tile_column(tile_column),
      .tile_row(tile_row),
      .cfg_background(tile_background),
      .cfg_threshold(tile_threshold),
      .cfg_width(tile_width),
      .cfg_height(tile_height),
      .source_valid(lane_source_valid[k]),
      .source_ready(lane_source_ready[k]),
      .source_data(lane_source_data[k]),
      .lookup_valid(lookup_valid[k]),
      .lookup_ready(lookup_ready[k]),
      .lookup_bank(lookup_bank[k]),
      .lookup_address(lookup_address[k]),
      .lookup_select(lookup_select[k]),
      .lookup_tag(lookup_tag[k]),
      .reply_valid(reply_valid[k]),
      .reply_tag(reply_tag[k]),
      .reply_vector(reply_vector[k]),
      .update_valid(update_valid[k]),
      .update_ready(update_ready[k]),
      .update_data(update_data[k]),
      .busy(lane_busy[k])
    );
  end

  // lookup crossbar
  vrt_lookup_crossbar #(
    .LANES(LANES),
    .TAG_BITS(TAG_BITS)
  ) u_lookup_crossbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_bank(lookup_bank),
    .lookup_address(lookup_address),
    .lookup_select(lookup_select),
    .lookup_tag(lookup_tag),
    .reply_valid(reply_valid),
    .reply_tag(reply_tag),
    .reply_vector(reply_vector),
    .bank_valid(bank_valid),
    .bank_ready(bank_ready),
    .bank_address(bank_address),
    .bank_data_valid(lookup_data_valid),
    .bank_data(window_data),
    .busy(lookup_busy)
  );

  // scatter unit and fill stage
  vrt_scatter_unit #(
    .LANES(LANES)
  ) u_scatter_unit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_data(update_data),
    .buffer_free(buffer_free),
    .tile_start(tile_start),
    .tile_info(tile_info),
    .tile_end(tile_end),
    .clear_done(clear_done),
    .fill_start(fill_start),
    .fill_info(fill_info),
    .fill_row(fill_row),
    .fill_word(fill_word),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_address(fill_address),
    .fill_read_data(fill_read_data),
    .fill_apron(fill_apron),
    .fill_done(fill_done)
  );

  vrt_fill_stage u_fill_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fill_start(fill_start),
    .fill_info(fill_info),
    .fill_row(fill_row),
    .fill_word(fill_word),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_address(fill_address),
    .fill_read_data(fill_read_data),
    .fill_apron(fill_apron),
    .fill_done(fill_done),
    .vout_valid(fill_vout_valid),
    .vout_ready(vout_ready),
    .vout_data(vout_data),
    .status_tiles(status_tiles)
  );

endmodule
