module vrt_fill_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             fill_start,
  input  logic [48:0]      fill_info,
  output logic [5:0]       fill_row,
  output logic [5:0]       fill_word,
  output logic [3:0]       fill_read,
  output logic [3:0]       fill_write,
  output logic [3:0][7:0]  fill_address,
  input  logic [3:0][37:0] fill_read_data,
  input  logic [15:0]      fill_apron,
  output logic             fill_done,
  output logic             vout_valid,
  input  logic             vout_ready,
  output logic [79:0]      vout_data,
  output logic [15:0]      status_tiles
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic                  active;
  logic                  draining;
  logic                  write_phase;
  logic [5:0]            row;
  logic [5:0]            word;
  logic                  last_step;
  logic                  word_inside;
  logic                  producing;
  logic                  issue;
  logic                  needs_write;
  logic                  advance;
  logic [3:0]            bank_read;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_address;
  logic [3:0]            reserved;
  logic                  beat_taken;

  logic [6:0]            column_limit;
  logic [5:0]            row_limit;
  logic [15:0]           background;
  logic [11:0]           column_room;
  logic [11:0]           row_room;
  logic                  info_clk;

  logic [3:0]            step_valid;
  logic [3:0][5:0]       step_row;
  logic [3:0][5:0]       step_word;

  logic                  link_valid;
  logic [5:0]            link_row;
  logic [5:0]            link_word;
  logic [3:0][1:0]       link_forward;
  logic [3:0][1:0]       link_backward;
  logic [2:0][1:0][15:0] link_vector;
  logic [2:0][1:0]       link_foreground;
  logic [2:0][1:0]       link_entry_valid;
  logic [3:0][1:0]       slot_forward;
  logic [3:0][1:0]       slot_backward;
  logic [2:0][1:0][15:0] slot_vector;
  logic [2:0][1:0]       slot_foreground;
  logic [2:0][1:0]       slot_entry_valid;
  logic                  link_clk;

  logic                  block_valid;
  logic                  block_odd;
  logic [39:0]           block_data;
  logic [39:0]           half_beat;
  logic                  half_clk;

  logic [2:0][79:0]      queue_data;
  logic [2:0]            queue_clk;
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [1:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  output_clk;
  logic [8:0]            beat_count;

  // rows of the step in each bank: bank b holds the one row of r-1 to r+2
  // with row mod 4 = b
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [6:0] bank_row;
      bank_row = {row[5], row} - 7'd1 + 7'(2'(2'(b) - 2'(row - 6'd1)));
      bank_read[b] = (bank_row < 7'd32) & word_inside;
      bank_write[b] = word_inside
                      & (((bank_row == {row[5], row} - 7'd1) & (bank_row < 7'd32))
                         | ((row == 6'd31) & (bank_row == 7'd31)));
      bank_address[b] = {bank_row[4:2], 5'(word - 6'd1)};
    end
  end

  // Steps run over rows -1 to 31, and in each row over the column pairs -2 to
  // 65 (words 0 to 33, tile words 1 to 32). A tile word of rows 1 to 31 takes
  // a read cycle and then a clearing write cycle.
  assign word_inside = (word != 6'd0) & (word < 6'd33);
  assign producing = ~row[5] & (word >= 6'd2);
  assign needs_write = ~row[5] & (row != 6'd0) & word_inside;
  assign issue = active & ~write_phase & (~producing | (reserved < CREDITS));
  assign advance = (issue & ~needs_write) | (active & write_phase);
  assign last_step = (row == 6'd31) & (word == 6'd33);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      draining <= 1'b0;
      write_phase <= 1'b0;
      row <= 6'h3f;
      word <= 6'd0;
      fill_read <= 4'b0000;
      fill_write <= 4'b0000;
      fill_done <= 1'b0;
    end else begin
      if (fill_start) begin
        active <= 1'b1;
        row <= 6'h3f;
        word <= 6'd0;
      end else if (advance) begin
        if (last_step) begin
          active <= 1'b0;
          draining <= 1'b1;
        end
        if (word == 6'd33) begin
          word <= 6'd0;
          row <= row + 6'd1;
        end else begin
          word <= word + 6'd1;
        end
      end
      write_phase <= issue & needs_write;
      fill_read <= bank_read & {4{issue}};
      fill_write <= bank_write & {4{active & write_phase}};
      fill_done <= draining & ~(|step_valid) & ~link_valid & ~fill_done;
      if (fill_done) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_row <= row;
    fill_word <= word;
    fill_address <= bank_address;
  end

  // tile configuration
  assign column_room = {1'b0, fill_info[37:27]} - {1'b0, fill_info[4:0], 6'd0};
  assign row_room = {1'b0, fill_info[48:38]} - {1'b0, fill_info[10:5], 5'd0};

  vrt_clock_gate u_info_clock_gate (
    .clk(clk),
    .enable(fill_start),
    .test_enable(scan_en),
    .gated_clk(info_clk)
  );

  always_ff @(posedge info_clk) begin
    background <= fill_info[26:11];
    if (column_room[11]) begin
      column_limit <= 7'd0;
    end else if (column_room > 12'd64) begin
      column_limit <= 7'd64;
    end else begin
      column_limit <= column_room[6:0];
    end
    if (row_room[11]) begin
      row_limit <= 6'd0;
    end else if (row_room > 12'd32) begin
      row_limit <= 6'd32;
    end else begin
      row_limit <= row_room[5:0];
    end
  end

  // steps in flight: the link answers three cycles after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 4'b0000;
    end else begin
      step_valid <= {step_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    step_row <= {step_row[2:0], row};
    step_word <= {step_word[2:0], word};
  end

  // link data to rows r-1 to r+2
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic [6:0] slot_row;
    logic       in_tile;
    logic [3:0] slot_flags;

    assign slot_row = {step_row[3][5], step_row[3]} - 7'd1 + 7'(i);
    assign in_tile = (slot_row < 7'd32) & (step_word[3] != 6'd0) & (step_word[3] < 6'd33);

    // hit flags of both entries
    always_comb begin
      case (slot_row[1:0])
        2'd0: slot_flags = {fill_read_data[0][37:36], fill_read_data[0][18:17]};
        2'd1: slot_flags = {fill_read_data[1][37:36], fill_read_data[1][18:17]};
        2'd2: slot_flags = {fill_read_data[2][37:36], fill_read_data[2][18:17]};
        default: slot_flags = {fill_read_data[3][37:36], fill_read_data[3][18:17]};
      endcase
    end

    for (genvar e = 0; e < 2; e++) begin : g_column
      assign slot_forward[i][e] = in_tile ? slot_flags[2*e] : fill_apron[4*i+2*e];
      assign slot_backward[i][e] = in_tile ? slot_flags[2*e+1] : fill_apron[4*i+2*e+1];
    end

    // rows r-1 to r+1 also give the neighbours and the block itself
    if (i < 3) begin : g_entry
      logic [1:0][16:0] slot_fields;

      always_comb begin
        case (slot_row[1:0])
          2'd0: slot_fields = {fill_read_data[0][35:19], fill_read_data[0][16:0]};
          2'd1: slot_fields = {fill_read_data[1][35:19], fill_read_data[1][16:0]};
          2'd2: slot_fields = {fill_read_data[2][35:19], fill_read_data[2][16:0]};
          default: slot_fields = {fill_read_data[3][35:19], fill_read_data[3][16:0]};
        endcase
      end

      for (genvar e = 0; e < 2; e++) begin : g_column
        assign slot_vector[i][e] = slot_fields[e][15:0];
        assign slot_foreground[i][e] = slot_fields[e][16];
        assign slot_entry_valid[i][e] = in_tile & (slot_flags[2*e] | slot_flags[2*e+1]);
      end
    end
  end

  vrt_clock_gate u_link_clock_gate (
    .clk(clk),
    .enable(step_valid[3]),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_row <= step_row[3];
    link_word <= step_word[3];
    link_forward <= slot_forward;
    link_backward <= slot_backward;
    link_vector <= slot_vector;
    link_foreground <= slot_foreground;
    link_entry_valid <= slot_entry_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= step_valid[3];
    end
  end

  // masks, cleanup and hole fill
  vrt_fill_window u_fill_window (
    .clk(clk),
    .scan_en(scan_en),
    .step_valid(link_valid),
    .step_row(link_row),
    .step_word(link_word),
    .forward(link_forward),
    .backward(link_backward),
    .vector(link_vector),
    .foreground(link_foreground),
    .valid(link_entry_valid),
    .column_limit(column_limit),
    .row_limit(row_limit),
    .background(background),
    .block_valid(block_valid),
    .block_odd(block_odd),
    .block_data(block_data)
  );

  // beats of four blocks
  vrt_clock_gate u_half_clock_gate (
    .clk(clk),
    .enable(block_valid & ~block_odd),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_beat <= block_data;
  end

  // Steps are issued only against free beat space, so the queue never
  // overflows and the steps in flight never stall.
  assign queue_push = block_valid & block_odd;
  assign queue_pop = (queue_count != 2'd0) & (~vout_valid | vout_ready);

  for (genvar q = 0; q < 3; q++) begin : g_queue
    logic [79:0] beat;

    vrt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(queue_push & (queue_tail == 2'(q))),
      .test_enable(scan_en),
      .gated_clk(queue_clk[q])
    );

    always_ff @(posedge queue_clk[q]) begin
      beat <= {block_data, half_beat};
    end

    assign queue_data[q] = beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
      reserved <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      reserved <= reserved + 4'(issue & producing) - (beat_taken ? 4'd2 : 4'd0);
    end
  end

  // output register
  vrt_clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(queue_pop),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    vout_data <= queue_data[queue_head];
  end

  // vout_ready arrives late from the engine, so the counts and the credits
  // follow a registered copy of each transfer, one cycle behind the port
  always_ff @(posedge clk) begin
    if (reset) begin
      vout_valid <= 1'b0;
      beat_taken <= 1'b0;
      beat_count <= 9'd0;
      status_tiles <= 16'd0;
    end else begin
      vout_valid <= queue_pop | (vout_valid & ~vout_ready);
      beat_taken <= vout_valid & vout_ready;
      if (beat_taken) begin
        beat_count <= beat_count + 9'd1;
        if (beat_count == 9'd511) begin
          status_tiles <= status_tiles + 16'd1;
        end
      end
    end
  end

endmodule
