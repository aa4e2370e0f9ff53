module vrt_fill_window (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 step_valid,
  input  logic [5:0]           step_row,
  input  logic [5:0]           step_word,
  input  logic [3:0][1:0]      forward,
  input  logic [3:0][1:0]      backward,
  input  logic [2:0][1:0][15:0] vector,
  input  logic [2:0][1:0]      foreground,
  input  logic [2:0][1:0]      valid,
  input  logic [6:0]           column_limit,
  input  logic [5:0]           row_limit,
  input  logic [15:0]          background,
  output logic                 block_valid,
  output logic                 block_odd,
  output logic [39:0]          block_data
);

  // A step of word u brings rows r-1 to r+2 (slots 0 to 3) at columns 2u-2
  // and 2u-1. It forms the shrink of rows r and r+1 at columns 2u-3 and 2u-2,
  // and the expand and the output of row r at columns 2u-4 and 2u-3, one step
  // behind.

  logic [3:0][1:0]       cover_mask;
  logic [3:0][1:0]       uncover_mask;
  logic [3:0][1:0]       last_cover;
  logic [3:0][1:0]       last_uncover;
  logic [3:0][3:0]       cover_window;
  logic [3:0][3:0]       uncover_window;

  logic [2:1][1:0]       shrink_cover;
  logic [2:1][1:0]       shrink_uncover;
  logic [1:0]            line_cover;
  logic [1:0]            line_uncover;
  logic [2:0][1:0]       last_shrink_cover;
  logic [2:0][1:0]       last_shrink_uncover;
  logic [2:0][3:0]       shrink_cover_window;
  logic [2:0][3:0]       shrink_uncover_window;
  logic [1:0]            expand_cover;
  logic [1:0]            expand_uncover;

  logic [32:0][3:0]      line_buffer;
  logic                  line_shift;
  logic                  line_clk;
  logic                  last_clk;

  logic [2:0][1:0][15:0] last_vector;
  logic [2:0][1:0]       last_foreground;
  logic [2:0][1:0]       last_valid;
  logic [15:0]           west_vector;
  logic                  west_foreground;
  logic                  west_valid;

  logic [1:0][3:0]       neighbour_ok;
  logic [1:0][3:0][15:0] neighbour_vector;
  logic [1:0][15:0]      fill_vector;
  logic [1:0][19:0]      block;
  logic [6:0]            column_first;

  // cover and uncover masks
  assign cover_mask = forward & ~backward;
  assign uncover_mask = backward & ~forward;

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign cover_window[i] = {cover_mask[i], last_cover[i]};
    assign uncover_window[i] = {uncover_mask[i], last_uncover[i]};
  end

  // shrink of rows r and r+1
  for (genvar c = 1; c < 3; c++) begin : g_shrink
    for (genvar e = 0; e < 2; e++) begin : g_column
      assign shrink_cover[c][e] = &{cover_window[c-1][e +: 3], cover_window[c][e +: 3], cover_window[c+1][e +: 3]};
      assign shrink_uncover[c][e] = &{uncover_window[c-1][e +: 3], uncover_window[c][e +: 3], uncover_window[c+1][e +: 3]};
    end
  end

  // shrink of row r-1 from the line buffer, written one row earlier
  assign line_shift = step_valid & (step_word != 6'd0);
  assign line_cover = {line_buffer[32][2], line_buffer[32][0]};
  assign line_uncover = {line_buffer[32][3], line_buffer[32][1]};

  vrt_clock_gate u_line_clock_gate (
    .clk(clk),
    .enable(line_shift),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_buffer <= {line_buffer[31:0],
                    shrink_uncover[1][1], shrink_cover[1][1], shrink_uncover[1][0], shrink_cover[1][0]};
  end

  // expand of row r
  assign shrink_cover_window[0] = {line_cover, last_shrink_cover[0]};
  assign shrink_uncover_window[0] = {line_uncover, last_shrink_uncover[0]};
  assign shrink_cover_window[1] = {shrink_cover[1], last_shrink_cover[1]};
  assign shrink_uncover_window[1] = {shrink_uncover[1], last_shrink_uncover[1]};
  assign shrink_cover_window[2] = {shrink_cover[2], last_shrink_cover[2]};
  assign shrink_uncover_window[2] = {shrink_uncover[2], last_shrink_uncover[2]};

  for (genvar e = 0; e < 2; e++) begin : g_expand
    assign expand_cover[e] = |{shrink_cover_window[0][e +: 3], shrink_cover_window[1][e +: 3], shrink_cover_window[2][e +: 3]};
    assign expand_uncover[e] = |{shrink_uncover_window[0][e +: 3], shrink_uncover_window[1][e +: 3], shrink_uncover_window[2][e +: 3]};
  end

  // previous step
  vrt_clock_gate u_last_clock_gate (
    .clk(clk),
    .enable(step_valid),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_cover <= cover_mask;
    last_uncover <= uncover_mask;
    last_shrink_cover <= {shrink_cover[2], shrink_cover[1], line_cover};
    last_shrink_uncover <= {shrink_uncover[2], shrink_uncover[1], line_uncover};
    last_vector <= vector;
    last_foreground <= foreground;
    last_valid <= valid;
    west_vector <= last_vector[1][1];
    west_foreground <= last_foreground[1][1];
    west_valid <= last_valid[1][1];
  end

  // hole fill from west, north, east, south
  assign neighbour_vector[0] = {last_vector[2][0], last_vector[1][1], last_vector[0][0], west_vector};
  assign neighbour_ok[0] = {last_valid[2][0] & ~last_foreground[2][0],
                            last_valid[1][1] & ~last_foreground[1][1],
                            last_valid[0][0] & ~last_foreground[0][0],
                            west_valid & ~west_foreground};
  assign neighbour_vector[1] = {last_vector[2][1], vector[1][0], last_vector[0][1], last_vector[1][0]};
  assign neighbour_ok[1] = {last_valid[2][1] & ~last_foreground[2][1],
                            valid[1][0] & ~foreground[1][0],
                            last_valid[0][1] & ~last_foreground[0][1],
                            last_valid[1][0] & ~last_foreground[1][0]};

  // output blocks of row r at columns 2u-4 and 2u-3
  assign column_first = {step_word, 1'b0} - 7'd4;

  for (genvar e = 0; e < 2; e++) begin : g_block
    logic [1:0] tag;
    logic       outside;

    assign fill_vector[e] = neighbour_ok[e][0] ? neighbour_vector[e][0]
                          : neighbour_ok[e][1] ? neighbour_vector[e][1]
                          : neighbour_ok[e][2] ? neighbour_vector[e][2]
                          : neighbour_ok[e][3] ? neighbour_vector[e][3]
                          : background;
    assign tag = {expand_uncover[e] & ~expand_cover[e], expand_cover[e] & ~expand_uncover[e]};
    assign outside = (step_row >= row_limit) | ((column_first | 7'(e)) >= column_limit);

    always_comb begin
      if (outside) begin
        block[e] = 20'd0;
      end else if (last_valid[1][e]) begin
        block[e] = {last_foreground[1][e], 1'b0, tag, last_vector[1][e]};
      end else begin
        block[e] = {1'b0, 1'b1, tag, fill_vector[e]};
      end
    end
  end

  assign block_valid = step_valid & ~step_row[5] & (step_word >= 6'd2);
  assign block_odd = column_first[1];
  assign block_data = block;

endmodule
