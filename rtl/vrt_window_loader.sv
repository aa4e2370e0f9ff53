module vrt_window_loader (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clear_done,
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [19:0]           desc_data,
  input  logic                  vin_valid,
  output logic                  vin_ready,
  input  logic [127:0]          vin_data,
  output logic [15:0]           write_valid,
  output logic [1:0][7:0]       write_address,
  output logic [1:0][127:0]     write_data,
  output logic                  loaded_valid,
  input  logic                  loaded_take,
  output logic [7:0]            loaded_phase,
  output logic [4:0]            loaded_column,
  output logic [5:0]            loaded_row,
  output logic [2:0]            loaded_segment,
  input  logic                  project_valid,
  input  logic [4:0]            project_column,
  output logic                  status_start_error
);

  // windows start at a multiple of 32 slots, so the 160 slots form five segments and a window
  // covers three of them. this gives the first segment of the window of a tile column.
  function automatic logic [2:0] window_segment(input logic [4:0] column);
    logic [4:0] remainder;
    remainder = column % 5'd5;
    case (remainder)
      5'd1: window_segment = 3'd2;
      5'd2: window_segment = 3'd4;
      5'd3: window_segment = 3'd1;
      5'd4: window_segment = 3'd3;
      default: window_segment = 3'd0;
    endcase
  endfunction

  // the three segments of a tile window
  function automatic logic [4:0] window_segments(input logic [4:0] column);
    case (window_segment(column))
      3'd1: window_segments = 5'b01110;
      3'd2: window_segments = 5'b11100;
      3'd3: window_segments = 5'b11001;
      3'd4: window_segments = 5'b10011;
      default: window_segments = 5'b00111;
    endcase
  endfunction

  logic          desc_open;
  logic          desc_sampled;
  logic          desc_fresh;
  logic          desc_kept;
  logic [19:0]   desc_port;
  logic          desc_port_clk;
  logic          desc_skid_valid;
  logic [19:0]   desc_skid;
  logic          desc_skid_clk;
  logic          desc_port_valid;
  logic          desc_head_valid;
  logic [19:0]   desc_head;
  logic          desc_take;
  logic          desc_move;

  logic          vin_open;
  logic          beat_sampled;
  logic          beat_fresh;
  logic          beat_kept;
  logic [127:0]  beat_port;
  logic          beat_port_clk;
  logic          beat_skid_valid;
  logic [127:0]  beat_skid;
  logic          beat_skid_clk;
  logic          beat_port_valid;
  logic          beat_head_valid;
  logic [127:0]  beat_head;
  logic          beat_take;
  logic          beat_move;

  logic          loading;
  logic [7:0]    load_phase;
  logic [4:0]    load_column;
  logic [5:0]    load_row;
  logic          load_clk;
  logic          load_field;
  logic [2:0]    load_group;
  logic [6:0]    columns_left;
  logic [7:0]    slot;
  logic [7:0]    slot_address;
  logic          last_beat;
  logic          slot_busy;
  logic          beat_hold;
  logic [2:0]    window_start;
  logic [2:0]    first_segment;
  logic [4:0]    project_segments;
  logic [4:0]    wait_segments;
  logic          wait_clk;
  logic          descriptor_seen;

  logic [1:0]    write_enable;
  logic [1:0]    write_clk;

  // the ready outputs drop in the first cycle of a reset, before their flops are reset
  assign desc_ready = desc_open & ~reset;
  assign vin_ready = vin_open & ~reset;

  // descriptor port flops and skid
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_sampled <= 1'b0;
      desc_fresh <= 1'b0;
    end else begin
      desc_sampled <= desc_valid;
      desc_fresh <= desc_ready;
    end
  end

  vrt_clock_gate u_desc_port_gate (
    .clk(clk),
    .enable(desc_ready),
    .test_enable(scan_en),
    .gated_clk(desc_port_clk)
  );

  always_ff @(posedge desc_port_clk) begin
    desc_port <= desc_data;
  end

  assign desc_port_valid = (desc_fresh & desc_sampled) | desc_kept;
  assign desc_head_valid = desc_skid_valid | desc_port_valid;
  assign desc_head = desc_skid_valid ? desc_skid : desc_port;
  assign desc_take = ~loading & desc_head_valid;

  // the port flops reload while ready is high, so an untaken descriptor moves to the skid
  assign desc_move = desc_port_valid & desc_ready & ~(desc_take & ~desc_skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_kept <= 1'b0;
      desc_skid_valid <= 1'b0;
      desc_open <= 1'b0;
    end else begin
      desc_kept <= desc_port_valid & ~desc_ready & ~(desc_take & ~desc_skid_valid);
      desc_skid_valid <= (desc_skid_valid & ~desc_take) | desc_move;
      desc_open <= clear_done & ~((desc_skid_valid & ~desc_take) | desc_move);
    end
  end

  vrt_clock_gate u_desc_skid_gate (
    .clk(clk),
    .enable(desc_move),
    .test_enable(scan_en),
    .gated_clk(desc_skid_clk)
  );

  always_ff @(posedge desc_skid_clk) begin
    desc_skid <= desc_port;
  end

  // beat port flops and skid
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_sampled <= 1'b0;
      beat_fresh <= 1'b0;
    end else begin
      beat_sampled <= vin_valid;
      beat_fresh <= vin_ready;
    end
  end

  vrt_clock_gate u_beat_port_gate (
    .clk(clk),
    .enable(vin_ready),
    .test_enable(scan_en),
    .gated_clk(beat_port_clk)
  );

  always_ff @(posedge beat_port_clk) begin
    beat_port <= vin_data;
  end

  assign beat_port_valid = (beat_fresh & beat_sampled) | beat_kept;
  assign beat_head_valid = beat_skid_valid | beat_port_valid;
  assign beat_head = beat_skid_valid ? beat_skid : beat_port;
  assign beat_take = loading & beat_head_valid & ~beat_hold;
  assign beat_move = beat_port_valid & vin_ready & ~(beat_take & ~beat_skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_kept <= 1'b0;
      beat_skid_valid <= 1'b0;
      vin_open <= 1'b0;
    end else begin
      beat_kept <= beat_port_valid & ~vin_ready & ~(beat_take & ~beat_skid_valid);
      beat_skid_valid <= (beat_skid_valid & ~beat_take) | beat_move;
      vin_open <= clear_done & ~((beat_skid_valid & ~beat_take) | beat_move);
    end
  end

  vrt_clock_gate u_beat_skid_gate (
    .clk(clk),
    .enable(beat_move),
    .test_enable(scan_en),
    .gated_clk(beat_skid_clk)
  );

  always_ff @(posedge beat_skid_clk) begin
    beat_skid <= beat_port;
  end

  // descriptor of the tile being loaded
  vrt_clock_gate u_load_gate (
    .clk(clk),
    .enable(desc_take),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_phase <= desc_head[7:0];
    load_column <= desc_head[12:8];
    load_row <= desc_head[18:13];
  end

  // a row start loads the whole window, any other tile its last 64 columns
  assign window_start = window_segment(desc_head[12:8]);
  assign first_segment = desc_head[19] ? window_start : ((window_start == 3'd4) ? 3'd0 : window_start + 3'd1);

  assign last_beat = (columns_left == 7'd1) & ~load_field & (load_group == 3'd5);

  // beat position: column slot, field, row group pair
  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      load_field <= 1'b1;
      load_group <= 3'd0;
      columns_left <= 7'd0;
      slot <= 8'd0;
      slot_address <= 8'd0;
    end else if (desc_take) begin
      loading <= 1'b1;
      load_field <= 1'b1;
      load_group <= 3'd0;
      columns_left <= desc_head[19] ? 7'd96 : 7'd64;
      slot <= {first_segment, 5'd0};
      slot_address <= 8'(first_segment) * 8'd48;
    end else if (beat_take) begin
      if (load_group != 3'd5) begin
        load_group <= load_group + 3'd1;
      end else begin
        load_group <= 3'd0;
        load_field <= ~load_field;
        if (!load_field) begin
          columns_left <= columns_left - 7'd1;
          if (columns_left == 7'd1) begin
            loading <= 1'b0;
          end
          if (slot == 8'd159) begin
            slot <= 8'd0;
            slot_address <= 8'd0;
          end else begin
            slot <= slot + 8'd1;
            if (slot[1:0] == 2'd3) begin
              slot_address <= slot_address + 8'd6;
            end
          end
        end
      end
    end
  end

  // hold a beat whose slot a projected or waiting tile still reads (design review R8)
  always_ff @(posedge clk) begin
    project_segments <= window_segments(project_column);
  end

  assign slot_busy = (project_valid & project_segments[slot[7:5]]) | (loaded_valid & wait_segments[slot[7:5]]);
  assign beat_hold = slot_busy | (last_beat & loaded_valid);

  // write stage, one per field
  assign write_enable[1] = beat_take & load_field;
  assign write_enable[0] = beat_take & ~load_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= '0;
      if (beat_take) begin
        write_valid[{load_field, 1'b0, slot[1:0]}] <= 1'b1;
        write_valid[{load_field, 1'b1, slot[1:0]}] <= 1'b1;
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_write
    vrt_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable[f]),
      .test_enable(scan_en),
      .gated_clk(write_clk[f])
    );

    logic [7:0]   address;
    logic [127:0] data;

    always_ff @(posedge write_clk[f]) begin
      address <= slot_address + 8'(load_group);
      data <= beat_head;
    end

    assign write_address[f] = address;
    assign write_data[f] = data;
  end

  // loaded tile waiting for the sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_valid <= 1'b0;
    end else if (beat_take & last_beat) begin
      loaded_valid <= 1'b1;
    end else if (loaded_take) begin
      loaded_valid <= 1'b0;
    end
  end

  vrt_clock_gate u_wait_gate (
    .clk(clk),
    .enable(beat_take & last_beat),
    .test_enable(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    loaded_phase <= load_phase;
    loaded_column <= load_column;
    loaded_row <= load_row;
    loaded_segment <= window_segment(load_column);
    wait_segments <= window_segments(load_column);
  end

  // first descriptor after reset must be a row start
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_seen <= 1'b0;
      status_start_error <= 1'b0;
    end else if (desc_take & !descriptor_seen) begin
      descriptor_seen <= 1'b1;
      status_start_error <= ~desc_head[19];
    end
  end

endmodule
