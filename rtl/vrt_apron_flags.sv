module vrt_apron_flags (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        set_valid,
  input  logic        set_buffer,
  input  logic [6:0]  set_row,
  input  logic [7:0]  set_column,
  input  logic        set_field,
  input  logic [1:0]  clear,
  input  logic        read_buffer,
  input  logic [5:0]  read_row,
  input  logic [5:0]  read_word,
  output logic [15:0] read_flags
);

  // Each flag pair is {backward, forward}, two columns to a word. The top and
  // bottom rows hold columns -2 to 65 in words 0 to 33, and the sides hold
  // columns -2, -1 and 64, 65 of rows 0 to 31.
  logic [1:0][271:0] top;
  logic [1:0][271:0] bottom;
  logic [1:0][127:0] left;
  logic [1:0][127:0] right;
  logic [1:0]        flags_clk;

  logic [1:0]        set_pair;
  logic [1:0]        row_top;
  logic [1:0]        row_bottom;
  logic [31:0]       row_side;
  logic [33:0][1:0]  column_hit;
  logic [271:0]      top_set;
  logic [271:0]      bottom_set;
  logic [127:0]      left_set;
  logic [127:0]      right_set;

  logic [271:0]      top_read;
  logic [271:0]      bottom_read;
  logic [127:0]      left_read;
  logic [127:0]      right_read;
  logic [15:0]       flags_next;

  // set decode
  assign set_pair = {~set_field, set_field};

  for (genvar k = 0; k < 2; k++) begin : g_row
    assign row_top[k] = set_row == 7'(k - 2);
    assign row_bottom[k] = set_row == 7'(32 + k);
  end

  for (genvar j = 0; j < 32; j++) begin : g_side
    assign row_side[j] = set_row == 7'(j);
    for (genvar e = 0; e < 2; e++) begin : g_column
      assign left_set[4*j+2*e +: 2] = {2{row_side[j] & column_hit[0][e]}} & set_pair;
      assign right_set[4*j+2*e +: 2] = {2{row_side[j] & column_hit[33][e]}} & set_pair;
    end
  end

  for (genvar u = 0; u < 34; u++) begin : g_word
    for (genvar e = 0; e < 2; e++) begin : g_column
      assign column_hit[u][e] = set_column == 8'(2 * u + e - 2);
      for (genvar k = 0; k < 2; k++) begin : g_row
        assign top_set[136*k+4*u+2*e +: 2] = {2{row_top[k] & column_hit[u][e]}} & set_pair;
        assign bottom_set[136*k+4*u+2*e +: 2] = {2{row_bottom[k] & column_hit[u][e]}} & set_pair;
      end
    end
  end

  // flags of each tile buffer
  for (genvar x = 0; x < 2; x++) begin : g_buffer
    logic [271:0] top_flags;
    logic [271:0] bottom_flags;
    logic [127:0] left_flags;
    logic [127:0] right_flags;

    vrt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clear[x] | (set_valid & (set_buffer == 1'(x)))),
      .test_enable(scan_en),
      .gated_clk(flags_clk[x])
    );

    always_ff @(posedge flags_clk[x]) begin
      if (clear[x]) begin
        top_flags <= '0;
        bottom_flags <= '0;
        left_flags <= '0;
        right_flags <= '0;
      end else begin
        top_flags <= top_flags | top_set;
        bottom_flags <= bottom_flags | bottom_set;
        left_flags <= left_flags | left_set;
        right_flags <= right_flags | right_set;
      end
    end

    assign top[x] = top_flags;
    assign bottom[x] = bottom_flags;
    assign left[x] = left_flags;
    assign right[x] = right_flags;
  end

  // read of rows r-1 to r+2 at one word
  assign top_read = read_buffer ? top[1] : top[0];
  assign bottom_read = read_buffer ? bottom[1] : bottom[0];
  assign left_read = read_buffer ? left[1] : left[0];
  assign right_read = read_buffer ? right[1] : right[0];

  always_comb begin
    flags_next = '0;
    for (int i = 0; i < 4; i++) begin
      logic [6:0] row;
      row = {read_row[5], read_row} + 7'(i - 1);
      if (row == 7'h7e) begin
        flags_next[4*i +: 4] = top_read[4*read_word +: 4];
      end else if (row == 7'h7f) begin
        flags_next[4*i +: 4] = top_read[136+4*read_word +: 4];
      end else if (row == 7'd32) begin
        flags_next[4*i +: 4] = bottom_read[4*read_word +: 4];
      end else if (row == 7'd33) begin
        flags_next[4*i +: 4] = bottom_read[136+4*read_word +: 4];
      end else if (row < 7'd32) begin
        if (read_word == 6'd0) begin
          flags_next[4*i +: 4] = left_read[4*row[4:0] +: 4];
        end else if (read_word == 6'd33) begin
          flags_next[4*i +: 4] = right_read[4*row[4:0] +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_flags <= flags_next;
  end

endmodule
