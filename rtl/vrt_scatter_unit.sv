module vrt_scatter_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       update_valid,
  output logic [LANES-1:0]       update_ready,
  input  logic [LANES-1:0][41:0] update_data,
  output logic                   buffer_free,
  input  logic                   tile_start,
  input  logic [48:0]            tile_info,
  input  logic                   tile_end,
  output logic                   clear_done,
  output logic                   fill_start,
  output logic [48:0]            fill_info,
  input  logic [5:0]             fill_row,
  input  logic [5:0]             fill_word,
  input  logic [3:0]             fill_read,
  input  logic [3:0]             fill_write,
  input  logic [3:0][7:0]        fill_address,
  output logic [3:0][37:0]       fill_read_data,
  output logic [15:0]            fill_apron,
  input  logic                   fill_done
);

  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][41:0] head_data;
  logic [LANES-1:0]       head_pop;
  logic [4:0][LANES-1:0]  target_request;
  logic [4:0][LANES-1:0]  target_grant;
  logic [4:0]             target_ready;
  logic [LANES-1:0][34:0] lane_bank_update;
  logic [LANES-1:0][15:0] lane_apron_update;
  logic [3:0][34:0]       bank_update;
  logic [15:0]            apron_update;

  logic                   apron_valid;
  logic [6:0]             apron_row;
  logic [7:0]             apron_column;
  logic                   apron_field;
  logic                   apron_clk;
  logic [1:0]             apron_clear;
  logic [1:0][5:0]        apron_read_row;
  logic [1:0][5:0]        apron_read_word;

  logic                   read_slot;
  logic [3:0]             bank_busy;
  logic                   unit_busy;

  logic                   clearing;
  logic                   clear_flush;
  logic [7:0]             clear_address;
  logic [1:0]             buffer_clear;
  logic [1:0]             buffer_clear_next;
  logic                   project_active;
  logic                   project_active_next;
  logic                   project_ended;
  logic                   project_buffer;
  logic                   fill_active;
  logic                   fill_buffer;
  logic                   handover;
  logic                   start_buffer;
  logic [48:0]            project_info;
  logic                   project_info_clk;
  logic                   fill_info_clk;
  logic [3:0]             projected_write_pending;

  // lane input buffers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vrt_scatter_input u_input (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(update_valid[k]),
      .in_ready(update_ready[k]),
      .in_data(update_data[k]),
      .head_valid(head_valid[k]),
      .head_data(head_data[k]),
      .pop(head_pop[k])
    );
  end

  // bank by row mod 4, or the apron flags
  for (genvar k = 0; k < LANES; k++) begin : g_request
    logic [2:0] target;

    assign target = head_data[k][26] ? 3'd4 : {1'b0, head_data[k][28:27]};
    assign lane_bank_update[k] = {head_data[k][39:34], head_data[k][31:29], head_data[k][25:0]};
    assign lane_apron_update[k] = {head_data[k][41:27], head_data[k][25]};

    for (genvar t = 0; t < 5; t++) begin : g_target
      assign target_request[t][k] = head_valid[k] & (target == 3'(t));
    end
  end

  for (genvar t = 0; t < 5; t++) begin : g_target
    vrt_scatter_arbiter #(
      .COUNT(LANES)
    ) u_arbiter (
      .clk(clk),
      .reset(reset),
      .request(target_request[t]),
      .enable(target_ready[t]),
      .grant(target_grant[t])
    );
  end

  // selected update of each target
  for (genvar k = 0; k <= LANES; k++) begin : g_select
    logic [3:0][34:0] bank_partial;
    logic [15:0]      apron_partial;

    if (k == 0) begin : g_first
      assign bank_partial = '0;
      assign apron_partial = '0;
    end else begin : g_next
      logic [4:0] grant_partial;

      for (genvar t = 0; t < 4; t++) begin : g_bank
        assign bank_partial[t] = g_select[k-1].bank_partial[t]
                                 | (lane_bank_update[k-1] & {35{target_grant[t][k-1]}});
      end
      assign apron_partial = g_select[k-1].apron_partial
                             | (lane_apron_update[k-1] & {16{target_grant[4][k-1]}});
      for (genvar t = 0; t < 5; t++) begin : g_grant
        assign grant_partial[t] = target_grant[t][k-1];
      end
      assign head_pop[k-1] = |grant_partial;
    end
  end

  assign bank_update = g_select[LANES].bank_partial;
  assign apron_update = g_select[LANES].apron_partial;

  // apron updates, one a cycle
  assign target_ready[4] = 1'b1;

  vrt_clock_gate u_apron_clock_gate (
    .clk(clk),
    .enable(|target_grant[4]),
    .test_enable(scan_en),
    .gated_clk(apron_clk)
  );

  always_ff @(posedge apron_clk) begin
    apron_column <= apron_update[15:8];
    apron_row <= apron_update[7:1];
    apron_field <= apron_update[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apron_valid <= 1'b0;
    end else begin
      apron_valid <= |target_grant[4];
    end
  end

  assign apron_clear[0] = clearing | (fill_done & ~fill_buffer);
  assign apron_clear[1] = clearing | (fill_done & fill_buffer);

  // the apron read answers with the bank reads, three cycles after the request
  always_ff @(posedge clk) begin
    apron_read_row <= {apron_read_row[0], fill_row};
    apron_read_word <= {apron_read_word[0], fill_word};
  end

  vrt_apron_flags u_apron_flags (
    .clk(clk),
    .scan_en(scan_en),
    .set_valid(apron_valid),
    .set_buffer(project_buffer),
    .set_row(apron_row),
    .set_column(apron_column),
    .set_field(apron_field),
    .clear(apron_clear),
    .read_buffer(fill_buffer),
    .read_row(apron_read_row[1]),
    .read_word(apron_read_word[1]),
    .read_flags(fill_apron)
  );

  // read and write slots
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic             bank_read;
    logic [7:0]       bank_read_address;
    logic             bank_write;
    logic [7:0]       bank_write_address;
    logic [55:0]      bank_write_data;

    logic [1:0]       port_read;
    logic [1:0]       port_write;
    logic [1:0][7:0]  port_address;
    logic [1:0][55:0] port_write_data;
    logic [1:0][55:0] port_read_data;
    logic [1:0][63:0] macro_read_data;
    logic [55:0]      projected_read_data;
    logic [55:0]      projected_write_data;

    assign projected_read_data = project_buffer ? port_read_data[1] : port_read_data[0];
    assign projected_write_data = project_buffer ? port_write_data[1] : port_write_data[0];

    vrt_scatter_bank u_scatter_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .read_slot(read_slot),
      .push(|target_grant[b]),
      .push_ready(target_ready[b]),
      .push_address({bank_update[b][28:26], bank_update[b][34:30]}),
      .push_entry(bank_update[b][29]),
      .push_value({~bank_update[b][25], bank_update[b][25], bank_update[b][25:0]}),
      .read_request(bank_read),
      .read_address(bank_read_address),
      .read_data(projected_read_data),
      .forward_data(projected_write_data),
      .write_request(bank_write),
      .write_address(bank_write_address),
      .write_data(bank_write_data),
      .busy(bank_busy[b])
    );

    // port registers beside each macro
    for (genvar x = 0; x < 2; x++) begin : g_port
      logic        projected;
      logic        filled;
      logic        read_next;
      logic        write_next;
      logic [7:0]  address_next;
      logic        read;
      logic        write;
      logic        read_done;
      logic [7:0]  address;
      logic [55:0] write_data;
      logic [55:0] read_data;
      logic        address_clk;
      logic        data_clk;
      logic        read_clk;

      assign projected = project_active & (project_buffer == 1'(x));
      assign filled = fill_active & (fill_buffer == 1'(x));

      // reset clear, then the projection or the fill stage
      assign read_next = ~clearing & ((projected & bank_read) | (filled & fill_read[b]));
      assign write_next = clearing | (projected & bank_write) | (filled & fill_write[b]);
      assign address_next = clearing ? clear_address
                          : projected ? (bank_read ? bank_read_address : bank_write_address)
                          : fill_address[b];

      vrt_clock_gate u_address_clock_gate (
        .clk(clk),
        .enable(read_next | write_next),
        .test_enable(scan_en),
        .gated_clk(address_clk)
      );

      vrt_clock_gate u_data_clock_gate (
        .clk(clk),
        .enable(write_next),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      vrt_clock_gate u_read_clock_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_clk)
      );

      always_ff @(posedge address_clk) begin
        address <= address_next;
      end

      // writes of the reset clear and of the fill stage are zeros
      always_ff @(posedge data_clk) begin
        if (projected & ~clearing) begin
          write_data <= bank_write_data;
        end else begin
          write_data <= 56'd0;
        end
      end

      always_ff @(posedge read_clk) begin
        read_data <= {macro_read_data[x][59:32], macro_read_data[x][27:0]};
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          read <= 1'b0;
          write <= 1'b0;
          read_done <= 1'b0;
        end else begin
          read <= read_next;
          write <= write_next;
          read_done <= read;
        end
      end

      assign port_read[x] = read;
      assign port_write[x] = write;
      assign port_address[x] = address;
      assign port_write_data[x] = write_data;
      assign port_read_data[x] = read_data;
    end

    vrt_sram u_buffer0 (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(port_read[0]),
      .write_enable(port_write[0]),
      .address(port_address[0]),
      .write_data({4'b0000, port_write_data[0][55:28], 4'b0000, port_write_data[0][27:0]}),
      .read_data(macro_read_data[0])
    );

    vrt_sram u_buffer1 (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(port_read[1]),
      .write_enable(port_write[1]),
      .address(port_address[1]),
      .write_data({4'b0000, port_write_data[1][55:28], 4'b0000, port_write_data[1][27:0]}),
      .read_data(macro_read_data[1])
    );

    // the fill stage takes the hit flags, class and vector of both entries
    assign fill_read_data[b] = fill_buffer
                               ? {port_read_data[1][55:54], port_read_data[1][52], port_read_data[1][43:28],
                                  port_read_data[1][27:26], port_read_data[1][24], port_read_data[1][15:0]}
                               : {port_read_data[0][55:54], port_read_data[0][52], port_read_data[0][43:28],
                                  port_read_data[0][27:26], port_read_data[0][24], port_read_data[0][15:0]};
    assign projected_write_pending[b] = project_buffer ? port_write[1] : port_write[0];
  end

  // drain
  assign unit_busy = apron_valid | (|bank_busy) | (|head_valid) | (|projected_write_pending);

  assign handover = project_active & project_ended & ~unit_busy & ~fill_active;

  // tile buffers
  assign start_buffer = ~buffer_clear[0];

  always_comb begin
    buffer_clear_next = buffer_clear;
    project_active_next = project_active;
    if (clear_flush) begin
      buffer_clear_next = 2'b11;
    end
    if (fill_done) begin
      buffer_clear_next[fill_buffer] = 1'b1;
    end
    if (tile_start) begin
      buffer_clear_next[start_buffer] = 1'b0;
      project_active_next = 1'b1;
    end
    if (handover) begin
      project_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_flush <= 1'b0;
      clear_address <= 8'd0;
      clear_done <= 1'b0;
      buffer_clear <= 2'b00;
      buffer_free <= 1'b0;
      project_active <= 1'b0;
      project_ended <= 1'b0;
      project_buffer <= 1'b0;
      fill_active <= 1'b0;
      fill_buffer <= 1'b0;
      fill_start <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clearing && clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
      clear_flush <= clearing && clear_address == 8'd255;
      if (clear_flush) begin
        clear_done <= 1'b1;
      end
      buffer_clear <= buffer_clear_next;
      project_active <= project_active_next;
      buffer_free <= ~project_active_next & (|buffer_clear_next);
      if (tile_start) begin
        project_buffer <= start_buffer;
      end
      project_ended <= tile_end | (project_ended & ~tile_start);
      if (handover) begin
        fill_active <= 1'b1;
        fill_buffer <= project_buffer;
      end else if (fill_done) begin
        fill_active <= 1'b0;
      end
      fill_start <= handover;
    end
  end

  // fill configuration of each tile buffer
  vrt_clock_gate u_project_info_clock_gate (
    .clk(clk),
    .enable(tile_start),
    .test_enable(scan_en),
    .gated_clk(project_info_clk)
  );

  vrt_clock_gate u_fill_info_clock_gate (
    .clk(clk),
    .enable(handover),
    .test_enable(scan_en),
    .gated_clk(fill_info_clk)
  );

  always_ff @(posedge project_info_clk) begin
    project_info <= tile_info;
  end

  always_ff @(posedge fill_info_clk) begin
    fill_info <= project_info;
  end

endmodule
