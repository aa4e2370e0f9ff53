module vrt_source_sequencer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   loaded_valid,
  output logic                   loaded_take,
  input  logic [7:0]             loaded_phase,
  input  logic [4:0]             loaded_column,
  input  logic [5:0]             loaded_row,
  input  logic [2:0]             loaded_segment,
  output logic                   project_valid,
  output logic [4:0]             project_column,
  output logic                   cfg_request,
  input  logic                   cfg_ready,
  input  logic [15:0]            cfg_background,
  input  logic [8:0]             cfg_threshold,
  input  logic [10:0]            cfg_width,
  input  logic [10:0]            cfg_height,
  input  logic                   buffer_free,
  output logic                   tile_start,
  output logic [48:0]            tile_info,
  output logic                   tile_end,
  output logic [7:0]             tile_phase,
  output logic [4:0]             tile_column,
  output logic [5:0]             tile_row,
  output logic [15:0]            tile_background,
  output logic [8:0]             tile_threshold,
  output logic [10:0]            tile_width,
  output logic [10:0]            tile_height,
  output logic [15:0]            source_valid,
  input  logic [15:0]            source_ready,
  output logic [7:0]             source_address,
  input  logic [15:0]            source_data_valid,
  input  logic [15:0][63:0]      read_data,
  output logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_ready,
  output logic [LANES-1:0][31:0] lane_data,
  input  logic [LANES-1:0]       lane_busy,
  input  logic                   lookup_busy
);

  // source words in flight or buffered
  localparam int BUFFER_WORDS = 8;
  localparam int QUIET_CYCLES = 2;

  typedef enum logic [1:0] {
    IDLE,
    READY,
    READ,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       field;
    logic [6:0] column;
    logic [3:0] group;
  } position_t;

  // first word of the forward window
  localparam position_t FIRST_POSITION = {1'b1, 7'd0, 4'd0};

  function automatic position_t next_position(input position_t position);
    next_position = position;
    if (position.group != 4'd11) begin
      next_position.group = position.group + 4'd1;
    end else begin
      next_position.group = 4'd0;
      if (position.column != 7'd95) begin
        next_position.column = position.column + 7'd1;
      end else begin
        next_position.column = 7'd0;
        next_position.field = 1'b0;
      end
    end
  endfunction

  state_t        state;
  logic          take_clk;
  logic [2:0]    tile_segment;
  logic          start;
  logic          start_clk;
  logic          cfg_pending;
  logic          cfg_fresh;

  position_t     issue_position;
  logic [7:0]    issue_slot;
  logic [7:0]    issue_address;
  logic          issue_last;
  logic          issue_done;
  logic          request_accept;
  logic          request_load;
  logic          request_clk;
  logic [3:0]    outstanding;

  logic          return_valid;
  logic [63:0]   return_data;
  logic [63:0]   return_select;
  logic          return_clk;
  logic [63:0]   buffer [BUFFER_WORDS];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    buffer_count;
  logic [127:0]  head_words;
  logic [1:0]    head_offset;
  position_t     head_position;
  position_t     second_position;
  position_t     third_position;
  logic [3:0]    available;
  logic [3:0]    free_below [LANES + 1];
  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      lane_give;
  logic [31:0]   next_source [LANES];
  logic [LANES-1:0][31:0] lane_source;
  logic [3:0]    given;
  logic [3:0]    consumed;
  logic [1:0]    popped;
  logic          handed;
  logic [1:0]    quiet_count;
  logic          quiet;

  // tile hand-over from the loader
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      loaded_take <= 1'b0;
      project_valid <= 1'b0;
      tile_start <= 1'b0;
      tile_end <= 1'b0;
    end else begin
      loaded_take <= 1'b0;
      tile_start <= 1'b0;
      tile_end <= 1'b0;
      case (state)
        IDLE: begin
          if (loaded_valid) begin
            state <= READY;
            loaded_take <= 1'b1;
            project_valid <= 1'b1;
          end
        end
        READY: begin
          if (start) begin
            state <= READ;
            tile_start <= 1'b1;
          end
        end
        READ: begin
          if (handed) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (quiet & (quiet_count == 2'(QUIET_CYCLES - 1))) begin
            state <= IDLE;
            tile_end <= 1'b1;
            project_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  vrt_clock_gate u_take_gate (
    .clk(clk),
    .enable((state == IDLE) & loaded_valid),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    tile_phase <= loaded_phase;
    tile_column <= loaded_column;
    tile_row <= loaded_row;
    tile_segment <= loaded_segment;
  end

  assign project_column = tile_column;

  // configuration copy, requested once the next tile is held, so that a
  // commit applied before its descriptor was taken reaches it
  assign start = (state == READY) & cfg_fresh & buffer_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_request <= 1'b0;
      cfg_pending <= 1'b0;
      cfg_fresh <= 1'b0;
    end else begin
      cfg_request <= ~cfg_fresh & ~cfg_pending & ~cfg_request & (state == READY);
      if (cfg_request) begin
        cfg_pending <= 1'b1;
      end else if (cfg_ready) begin
        cfg_pending <= 1'b0;
      end
      if (cfg_ready) begin
        cfg_fresh <= 1'b1;
      end else if (start) begin
        cfg_fresh <= 1'b0;
      end
    end
  end

  vrt_clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    tile_background <= cfg_background;
    tile_threshold <= cfg_threshold;
    tile_width <= cfg_width;
    tile_height <= cfg_height;
  end

  assign tile_info = {tile_height, tile_width, tile_background, tile_row, tile_column};

  // source reads, forward field then backward field, column by column from the top
  assign request_accept = |(source_valid & source_ready);
  assign request_load = (state == READ) & ~issue_done & (outstanding != 4'(BUFFER_WORDS)) & (~|source_valid | request_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      source_valid <= '0;
    end else if (request_load) begin
      source_valid <= 16'(1) << {issue_position.field, issue_position.group[0], issue_slot[1:0]};
    end else if (request_accept) begin
      source_valid <= '0;
    end
  end

  vrt_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    source_address <= issue_address + 8'(issue_position.group[3:1]);
  end

  assign issue_last = ~issue_position.field & (issue_position.column == 7'd95) & (issue_position.group == 4'd11);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_position <= FIRST_POSITION;
      issue_slot <= 8'd0;
      issue_address <= 8'd0;
      issue_done <= 1'b1;
    end else if (start) begin
      issue_position <= FIRST_POSITION;
      issue_slot <= {tile_segment, 5'd0};
      issue_address <= 8'(tile_segment) * 8'd48;
      issue_done <= 1'b0;
    end else if (request_load) begin
      issue_position <= next_position(issue_position);
      if (issue_last) begin
        issue_done <= 1'b1;
      end
      if (issue_position.group == 4'd11) begin
        if (issue_position.column == 7'd95) begin
          issue_slot <= {tile_segment, 5'd0};
          issue_address <= 8'(tile_segment) * 8'd48;
        end else if (issue_slot == 8'd159) begin
          issue_slot <= 8'd0;
          issue_address <= 8'd0;
        end else begin
          issue_slot <= issue_slot + 8'd1;
          if (issue_slot[1:0] == 2'd3) begin
            issue_address <= issue_address + 8'd6;
          end
        end
      end
    end
  end

  // words requested and not yet handed out bound the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(request_load) - 4'(popped);
    end
  end

  // returned words, registered after the long wires from the banks
  always_comb begin
    return_select = '0;
    for (int b = 0; b < 16; b++) begin
      return_select = return_select | (read_data[b] & {64{source_data_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |source_data_valid;
    end
  end

  vrt_clock_gate u_return_gate (
    .clk(clk),
    .enable(|source_data_valid),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= return_select;
  end

  // word buffer
  for (genvar e = 0; e < BUFFER_WORDS; e++) begin : g_buffer
    logic        entry_clk;
    logic [63:0] word;

    vrt_clock_gate u_entry_gate (
      .clk(clk),
      .enable(return_valid & (write_pointer == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= return_data;
    end

    assign buffer[e] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      buffer_count <= 4'd0;
      head_offset <= 2'd0;
      head_position <= FIRST_POSITION;
    end else begin
      write_pointer <= write_pointer + 3'(return_valid);
      read_pointer <= read_pointer + 3'(popped);
      buffer_count <= buffer_count + 4'(return_valid) - 4'(popped);
      head_offset <= consumed[1:0];
      if (start) begin
        head_position <= FIRST_POSITION;
      end else if (popped == 2'd1) begin
        head_position <= second_position;
      end else if (popped == 2'd2) begin
        head_position <= third_position;
      end
    end
  end

  assign second_position = next_position(head_position);
  assign third_position = next_position(second_position);
  assign head_words = {buffer[read_pointer + 3'd1], buffer[read_pointer]};

  always_comb begin
    if (buffer_count == 4'd0) begin
      available = 4'd0;
    end else if (buffer_count == 4'd1) begin
      available = 4'd4 - 4'(head_offset);
    end else begin
      available = 4'd8 - 4'(head_offset);
    end
  end

  // the next vectors in order, formed before the late lane ready inputs arrive
  for (genvar p = 0; p < LANES; p++) begin : g_next
    logic [2:0] index;
    position_t  position;

    assign index = 3'(head_offset) + 3'(p);
    assign position = index[2] ? second_position : head_position;
    assign next_source[p][15:0] = head_words[16 * index +: 16];
    assign next_source[p][16] = position.field;
    assign next_source[p][24:17] = 8'(position.column) - 8'd16;
    assign next_source[p][31:25] = {5'(position.group) - 5'd2, index[1:0]};
  end

  // free lanes take the next vectors in order
  assign free_below[0] = 4'd0;

  for (genvar i = 0; i < LANES; i++) begin : g_give
    assign lane_free[i] = ~lane_valid[i] | lane_ready[i];
    assign free_below[i + 1] = free_below[i] + 4'(lane_free[i]);
    assign lane_give[i] = lane_free[i] & (free_below[i] < available);

    always_comb begin
      lane_source[i] = next_source[0];
      for (int p = 1; p <= i; p++) begin
        if (free_below[i] == 4'(p)) begin
          lane_source[i] = next_source[p];
        end
      end
    end
  end

  assign given = (free_below[LANES] < available) ? free_below[LANES] : available;

  assign consumed = 4'(head_offset) + given;
  assign popped = consumed[3:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_give | (lane_valid & ~lane_ready);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;
    logic [31:0] data;

    vrt_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_give[i]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= lane_source[i];
    end

    assign lane_data[i] = data;
  end

  // tile end
  // the busy flags of the lanes and the crossbar are registered and include a hand-over into
  // their unit in the cycle before, and a lane stays busy until the scatter unit accepts its
  // update, so some flag is high while an update of the tile is outstanding. one quiet cycle
  // after the last source is enough by this, and two in a row are counted.
  assign handed = issue_done & (outstanding == 4'd0) & ~|lane_valid;
  assign quiet = handed & ~|lane_busy & ~lookup_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= 2'd0;
    end else if ((state == DRAIN) & quiet) begin
      quiet_count <= quiet_count + 2'd1;
    end else begin
      quiet_count <= 2'd0;
    end
  end

endmodule
