module vrt_projection_lane #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [7:0]          tile_phase,
  input  logic [4:0]          tile_column,
  input  logic [5:0]          tile_row,
  input  logic [15:0]         cfg_background,
  input  logic [8:0]          cfg_threshold,
  input  logic [10:0]         cfg_width,
  input  logic [10:0]         cfg_height,
  input  logic                source_valid,
  output logic                source_ready,
  input  logic [31:0]         source_data,
  output logic                lookup_valid,
  input  logic                lookup_ready,
  output logic [3:0]          lookup_bank,
  output logic [7:0]          lookup_address,
  output logic [1:0]          lookup_select,
  output logic [TAG_BITS-1:0] lookup_tag,
  input  logic                reply_valid,
  input  logic [TAG_BITS-1:0] reply_tag,
  input  logic [15:0]         reply_vector,
  output logic                update_valid,
  input  logic                update_ready,
  output logic [41:0]         update_data,
  output logic                busy
);

  localparam int ENTRIES = 1 << TAG_BITS;

  // backward vector negated, -128 saturates to +127
  function automatic logic [7:0] negate_component(input logic [7:0] value);
    if (value == 8'h80) begin
      return 8'h7f;
    end
    return 8'(-value);
  endfunction

  function automatic logic [8:0] magnitude(input logic [8:0] value);
    return value[8] ? 9'(-value) : value;
  endfunction

  // first set bit at or after start, else the first set bit
  function automatic logic [TAG_BITS:0] first_entry(
    input logic [ENTRIES-1:0]  request,
    input logic [TAG_BITS-1:0] start
  );
    logic                found;
    logic                found_after;
    logic [TAG_BITS-1:0] index;
    logic [TAG_BITS-1:0] index_after;
    found = 1'b0;
    found_after = 1'b0;
    index = '0;
    index_after = '0;
    for (int position = ENTRIES - 1; position >= 0; position--) begin
      if (request[position]) begin
        found = 1'b1;
        index = TAG_BITS'(position);
      end
      if (request[position] && TAG_BITS'(position) >= start) begin
        found_after = 1'b1;
        index_after = TAG_BITS'(position);
      end
    end
    return {found, found_after ? index_after : index};
  endfunction

  logic advance;
  logic allocate;

  // per tile slot base, (16 * tile column) mod 40
  logic [5:0] slot_base;

  always_ff @(posedge clk) begin
    slot_base <= 6'((10'(tile_column) * 10'd16) % 10'd40);
  end

  // input stage
  logic        input_valid;
  logic [15:0] input_vector;
  logic        input_field;
  logic [7:0]  input_column;
  logic [6:0]  input_row;
  logic        input_clk;

  assign source_ready = advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= source_valid;
    end
  end

  vrt_clock_gate u_input_gate (
    .clk(clk),
    .enable(advance & source_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_vector <= source_data[15:0];
    input_field <= source_data[16];
    input_column <= source_data[24:17];
    input_row <= source_data[31:25];
  end

  // scale, first half of the multiply
  logic [8:0]         scale;
  logic [13:0]        scale_wide;
  logic signed [13:0] product_x_high_next;
  logic signed [13:0] product_y_high_next;
  logic [12:0]        product_x_low_next;
  logic [12:0]        product_y_low_next;
  logic [15:0]        forward_vector_next;
  logic [12:0]        source_x;
  logic [12:0]        source_y;
  logic               source_inside_next;
  logic [8:0]         lookup_column_next;
  logic [7:0]         lookup_row_next;
  logic signed [8:0]  rounded_x;
  logic signed [8:0]  rounded_y;
  logic [5:0]         step_x;
  logic [4:0]         step_y;

  assign scale = input_field ? {1'b0, tile_phase} : 9'd256 - {1'b0, tile_phase};
  assign scale_wide = {5'd0, scale};

  assign product_x_high_next = $signed(scale_wide) * $signed({{10{input_vector[7]}}, input_vector[7:4]});
  assign product_y_high_next = $signed(scale_wide) * $signed({{10{input_vector[15]}}, input_vector[15:12]});
  assign product_x_low_next = {4'd0, scale} * {9'd0, input_vector[3:0]};
  assign product_y_low_next = {4'd0, scale} * {9'd0, input_vector[11:8]};

  assign forward_vector_next[7:0] = input_field ? input_vector[7:0] : negate_component(input_vector[7:0]);
  assign forward_vector_next[15:8] = input_field ? input_vector[15:8] : negate_component(input_vector[15:8]);

  assign source_x = {2'd0, tile_column, 6'd0} + {{5{input_column[7]}}, input_column};
  assign source_y = {2'd0, tile_row, 5'd0} + {{6{input_row[6]}}, input_row};
  assign source_inside_next = !source_x[12] && (source_x < {2'd0, cfg_width})
                              && !source_y[12] && (source_y < {2'd0, cfg_height});

  // lookup position, the end point rounded to a block
  assign rounded_x = $signed({input_vector[7], input_vector[7:0]}) + 9'sd4;
  assign rounded_y = $signed({input_vector[15], input_vector[15:8]}) + 9'sd8;
  assign step_x = 6'(rounded_x >>> 3);
  assign step_y = 5'(rounded_y >>> 4);
  assign lookup_column_next = {input_column[7], input_column} + {{3{step_x[5]}}, step_x};
  assign lookup_row_next = {input_row[6], input_row} + {{3{step_y[4]}}, step_y};

  logic               scaled_valid;
  logic signed [13:0] product_x_high;
  logic signed [13:0] product_y_high;
  logic [12:0]        product_x_low;
  logic [12:0]        product_y_low;
  logic [15:0]        scaled_vector;
  logic [15:0]        forward_vector;
  logic               scaled_field;
  logic [7:0]         scaled_column;
  logic [6:0]         scaled_row;
  logic               source_inside;
  logic [8:0]         lookup_column;
  logic [7:0]         lookup_row;
  logic               scaled_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else if (advance) begin
      scaled_valid <= input_valid;
    end
  end

  vrt_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(advance & input_valid),
    .test_enable(scan_en),
    .gated_clk(scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    product_x_high <= product_x_high_next;
    product_y_high <= product_y_high_next;
    product_x_low <= product_x_low_next;
    product_y_low <= product_y_low_next;
    scaled_vector <= input_vector;
    forward_vector <= forward_vector_next;
    scaled_field <= input_field;
    scaled_column <= input_column;
    scaled_row <= input_row;
    source_inside <= source_inside_next;
    lookup_column <= lookup_column_next;
    lookup_row <= lookup_row_next;
  end

  // target, second half of the multiply with the rounding and the source position
  logic signed [19:0] sum_x;
  logic signed [19:0] sum_y;
  logic [8:0]  target_column_next;
  logic [7:0]  target_row_next;
  logic [8:0]  difference_x;
  logic [8:0]  difference_y;
  logic [12:0] lookup_x;
  logic [12:0] lookup_y;
  logic        lookup_inside_next;
  logic [4:0]  lookup_quarter;
  logic [5:0]  quarter_sum;
  logic [5:0]  slot_quarter_next;
  logic [3:0]  row_group_next;

  assign sum_x = $signed({{2{product_x_high[13]}}, product_x_high, 4'd0} + {7'd0, product_x_low}
                         + {scaled_column[7], scaled_column, 11'd1024});
  assign sum_y = $signed({{2{product_y_high[13]}}, product_y_high, 4'd0} + {7'd0, product_y_low}
                         + {scaled_row[6], scaled_row, 12'd2048});
  assign target_column_next = 9'(sum_x >>> 11);
  assign target_row_next = 8'(sum_y >>> 12);

  assign difference_x = {forward_vector[7], forward_vector[7:0]} - {cfg_background[7], cfg_background[7:0]};
  assign difference_y = {forward_vector[15], forward_vector[15:8]} - {cfg_background[15], cfg_background[15:8]};

  // lookup inside the window and the picture
  assign lookup_x = {2'd0, tile_column, 6'd0} + {{4{lookup_column[8]}}, lookup_column};
  assign lookup_y = {2'd0, tile_row, 5'd0} + {{5{lookup_row[7]}}, lookup_row};
  assign lookup_inside_next = ($signed(lookup_column) >= -9'sd16) && ($signed(lookup_column) <= 9'sd79)
                              && ($signed(lookup_row) >= -8'sd8) && ($signed(lookup_row) <= 8'sd39)
                              && !lookup_x[12] && (lookup_x < {2'd0, cfg_width})
                              && !lookup_y[12] && (lookup_y < {2'd0, cfg_height});

  // window slot over four, (64 tile column + column + 16) / 4 mod 40
  assign lookup_quarter = 5'((lookup_column[6:0] + 7'd16) >> 2);
  assign quarter_sum = slot_base + {1'b0, lookup_quarter};
  assign slot_quarter_next = (quarter_sum >= 6'd40) ? quarter_sum - 6'd40 : quarter_sum;
  assign row_group_next = 4'((lookup_row[5:0] + 6'd8) >> 2);

  logic        target_valid;
  logic [8:0]  target_column;
  logic [7:0]  target_row;
  logic [8:0]  distance_x;
  logic [8:0]  distance_y;
  logic [15:0] target_vector;
  logic        target_field;
  logic        target_source_inside;
  logic        lookup_inside;
  logic [5:0]  slot_quarter;
  logic [3:0]  row_group;
  logic [1:0]  target_select;
  logic [1:0]  target_bank;
  logic        target_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 1'b0;
    end else if (advance) begin
      target_valid <= scaled_valid;
    end
  end

  vrt_clock_gate u_target_gate (
    .clk(clk),
    .enable(advance & scaled_valid),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_column <= target_column_next;
    target_row <= target_row_next;
    distance_x <= magnitude(difference_x);
    distance_y <= magnitude(difference_y);
    target_vector <= scaled_vector;
    target_field <= scaled_field;
    target_source_inside <= source_inside;
    lookup_inside <= lookup_inside_next;
    slot_quarter <= slot_quarter_next;
    row_group <= row_group_next;
    target_select <= lookup_row[1:0];
    target_bank <= lookup_column[1:0];
  end

  // route: drop, apron update, tile update with or without a lookup
  logic [12:0] target_x;
  logic [12:0] target_y;
  logic        target_in_picture;
  logic        target_in_reach;
  logic        target_in_tile;
  logic        keep;
  logic        foreground;
  logic [7:0]  address_next;

  assign target_x = {2'd0, tile_column, 6'd0} + {{4{target_column[8]}}, target_column};
  assign target_y = {2'd0, tile_row, 5'd0} + {{5{target_row[7]}}, target_row};
  assign target_in_picture = !target_x[12] && (target_x < {2'd0, cfg_width})
                             && !target_y[12] && (target_y < {2'd0, cfg_height});
  assign target_in_reach = ($signed(target_column) >= -9'sd2) && ($signed(target_column) <= 9'sd65)
                           && ($signed(target_row) >= -8'sd2) && ($signed(target_row) <= 8'sd33);
  assign target_in_tile = !target_column[8] && (target_column <= 9'd63)
                          && !target_row[7] && (target_row <= 8'd31);
  assign keep = target_valid && target_source_inside && target_in_reach && target_in_picture;
  assign foreground = ({1'b0, distance_x} + {1'b0, distance_y}) > {1'b0, cfg_threshold};
  assign address_next = {slot_quarter[5:0], 2'd0} + {1'b0, slot_quarter[5:0], 1'b0} + {5'd0, row_group[3:1]};

  logic        route_valid;
  logic        route_apron;
  logic        route_lookup;
  logic [15:0] route_vector;
  logic        route_field;
  logic        route_class;
  logic [7:0]  route_column;
  logic [6:0]  route_row;
  logic [2:0]  route_bank;
  logic [7:0]  route_address;
  logic [1:0]  route_select;
  logic        route_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      route_valid <= 1'b0;
    end else if (advance) begin
      route_valid <= keep;
    end
  end

  vrt_clock_gate u_route_gate (
    .clk(clk),
    .enable(advance & keep),
    .test_enable(scan_en),
    .gated_clk(route_clk)
  );

  // an apron update carries only its field and position
  always_ff @(posedge route_clk) begin
    route_apron <= !target_in_tile;
    route_lookup <= target_in_tile && lookup_inside;
    route_vector <= target_in_tile ? target_vector : 16'd0;
    route_field <= target_field;
    route_class <= target_in_tile && foreground;
    route_column <= target_column[7:0];
    route_row <= target_row[6:0];
    route_bank <= {row_group[0], target_bank};
    route_address <= address_next;
    route_select <= target_select;
  end

  // source table
  logic [ENTRIES-1:0]       entry_used;
  logic [ENTRIES-1:0]       entry_done;
  logic [ENTRIES-1:0][15:0] entry_vector;
  logic [ENTRIES-1:0]       entry_field;
  logic [ENTRIES-1:0]       entry_class;
  logic [ENTRIES-1:0]       entry_apron;
  logic [ENTRIES-1:0][7:0]  entry_column;
  logic [ENTRIES-1:0][6:0]  entry_row;
  logic [ENTRIES-1:0][7:0]  entry_mismatch;
  logic [TAG_BITS:0]        free_pick;
  logic [TAG_BITS-1:0]      free_tag;
  logic                     lookup_room;
  logic                     blocked;

  assign free_pick = first_entry(~entry_used, '0);
  assign free_tag = free_pick[TAG_BITS-1:0];
  assign blocked = route_valid && (!free_pick[TAG_BITS] || (route_lookup && !lookup_room));
  assign advance = !blocked;
  assign allocate = route_valid && !blocked;

  // mismatch from the reply, in two steps
  logic                sum_valid;
  logic [TAG_BITS-1:0] sum_tag;
  logic [8:0]          mismatch_x;
  logic [8:0]          mismatch_y;
  logic                sum_clk;
  logic [15:0]         reply_source;
  logic [9:0]          mismatch_total;
  logic [7:0]          mismatch;

  assign reply_source = entry_vector[reply_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= reply_valid;
    end
  end

  vrt_clock_gate u_sum_gate (
    .clk(clk),
    .enable(reply_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_tag <= reply_tag;
    mismatch_x <= {reply_source[7], reply_source[7:0]} + {reply_vector[7], reply_vector[7:0]};
    mismatch_y <= {reply_source[15], reply_source[15:8]} + {reply_vector[15], reply_vector[15:8]};
  end

  assign mismatch_total = {1'b0, magnitude(mismatch_x)} + {1'b0, magnitude(mismatch_y)};
  assign mismatch = (mismatch_total > 10'd255) ? 8'd255 : mismatch_total[7:0];

  // output pick, round robin over finished entries
  logic [TAG_BITS:0]   output_pick;
  logic [TAG_BITS-1:0] output_tag;
  logic [TAG_BITS-1:0] output_start;
  logic                output_load;
  logic [15:0]         output_vector;
  logic                output_clk;

  assign output_pick = first_entry(entry_used & entry_done, output_start);
  assign output_tag = output_pick[TAG_BITS-1:0];
  assign output_load = output_pick[TAG_BITS] && (!update_valid || update_ready);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        allocate_here;
    logic        complete_here;
    logic        context_clk;
    logic        mismatch_clk;
    logic [15:0] vector;
    logic        field;
    logic        class_bit;
    logic        apron;
    logic [7:0]  column;
    logic [6:0]  row;
    logic [7:0]  value;

    assign allocate_here = allocate && (free_tag == TAG_BITS'(index));
    assign complete_here = sum_valid && (sum_tag == TAG_BITS'(index));

    vrt_clock_gate u_context_gate (
      .clk(clk),
      .enable(allocate_here),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      vector <= route_vector;
      field <= route_field;
      class_bit <= route_class;
      apron <= route_apron;
      column <= route_column;
      row <= route_row;
    end

    assign entry_vector[index] = vector;
    assign entry_field[index] = field;
    assign entry_class[index] = class_bit;
    assign entry_apron[index] = apron;
    assign entry_column[index] = column;
    assign entry_row[index] = row;

    vrt_clock_gate u_mismatch_gate (
      .clk(clk),
      .enable(allocate_here | complete_here),
      .test_enable(scan_en),
      .gated_clk(mismatch_clk)
    );

    // without a lookup: 255 in the tile, 0 in the apron
    always_ff @(posedge mismatch_clk) begin
      if (complete_here) begin
        value <= mismatch;
      end else begin
        value <= route_apron ? 8'd0 : 8'd255;
      end
    end

    assign entry_mismatch[index] = value;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_used[index] <= 1'b0;
        entry_done[index] <= 1'b0;
      end else if (allocate_here) begin
        entry_used[index] <= 1'b1;
        entry_done[index] <= !route_lookup;
      end else if (complete_here) begin
        entry_done[index] <= 1'b1;
      end else if (output_load && output_tag == TAG_BITS'(index)) begin
        entry_used[index] <= 1'b0;
        entry_done[index] <= 1'b0;
      end
    end
  end

  // update output
  assign output_vector[7:0] = entry_field[output_tag] ? entry_vector[output_tag][7:0]
                                                      : negate_component(entry_vector[output_tag][7:0]);
  assign output_vector[15:8] = entry_field[output_tag] ? entry_vector[output_tag][15:8]
                                                       : negate_component(entry_vector[output_tag][15:8]);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      output_start <= '0;
    end else if (output_load) begin
      update_valid <= 1'b1;
      output_start <= output_tag + 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  vrt_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    update_data <= {entry_column[output_tag], entry_row[output_tag], entry_apron[output_tag],
                    entry_field[output_tag], entry_class[output_tag], entry_mismatch[output_tag], output_vector};
  end

  // lookup request, a register and a skid register
  logic                lookup_skid_valid;
  logic [3:0]          lookup_skid_bank;
  logic [7:0]          lookup_skid_address;
  logic [1:0]          lookup_skid_select;
  logic [TAG_BITS-1:0] lookup_skid_tag;
  logic                lookup_push;
  logic                lookup_main_free;
  logic                lookup_main_clk;
  logic                lookup_skid_clk;

  assign lookup_room = !lookup_skid_valid;
  assign lookup_push = allocate && route_lookup;
  assign lookup_main_free = !lookup_valid || lookup_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_skid_valid <= 1'b0;
    end else if (lookup_main_free) begin
      lookup_valid <= lookup_skid_valid || lookup_push;
      lookup_skid_valid <= 1'b0;
    end else if (lookup_push) begin
      lookup_skid_valid <= 1'b1;
    end
  end

  vrt_clock_gate u_lookup_main_gate (
    .clk(clk),
    .enable(lookup_main_free & (lookup_skid_valid | lookup_push)),
    .test_enable(scan_en),
    .gated_clk(lookup_main_clk)
  );

  // the looked up field is the opposite one
  always_ff @(posedge lookup_main_clk) begin
    if (lookup_skid_valid) begin
      lookup_bank <= lookup_skid_bank;
      lookup_address <= lookup_skid_address;
      lookup_select <= lookup_skid_select;
      lookup_tag <= lookup_skid_tag;
    end else begin
      lookup_bank <= {!route_field, route_bank};
      lookup_address <= route_address;
      lookup_select <= route_select;
      lookup_tag <= free_tag;
    end
  end

  vrt_clock_gate u_lookup_skid_gate (
    .clk(clk),
    .enable(!lookup_main_free & lookup_push),
    .test_enable(scan_en),
    .gated_clk(lookup_skid_clk)
  );

  always_ff @(posedge lookup_skid_clk) begin
    lookup_skid_bank <= {!route_field, route_bank};
    lookup_skid_address <= route_address;
    lookup_skid_select <= route_select;
    lookup_skid_tag <= free_tag;
  end

  // busy
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= input_valid || scaled_valid || target_valid || route_valid || (|entry_used)
              || lookup_valid || update_valid || (source_valid && source_ready);
    end
  end

endmodule
