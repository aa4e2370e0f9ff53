module vrt_window_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [7:0]  lookup_address,
  input  logic        source_valid,
  output logic        source_ready,
  input  logic [7:0]  source_address,
  output logic        lookup_data_valid,
  output logic        source_data_valid,
  output logic [63:0] read_data
);

  logic        accept_write;
  logic        accept_lookup;
  logic        accept_source;
  logic        accept;
  logic [7:0]  request_address;
  logic        port_write;
  logic        port_lookup;
  logic        port_source;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic        address_clk;
  logic        data_clk;
  logic        macro_lookup;
  logic        macro_source;
  logic [63:0] macro_data;
  logic        output_clk;

  // fixed priority: loader write, lookup, source read
  assign write_ready = 1'b1;
  assign lookup_ready = ~write_valid;
  assign source_ready = ~write_valid & ~lookup_valid;

  assign accept_write = write_valid;
  assign accept_lookup = lookup_valid & ~write_valid;
  assign accept_source = source_valid & ~write_valid & ~lookup_valid;
  assign accept = write_valid | lookup_valid | source_valid;

  always_comb begin
    if (write_valid) begin
      request_address = write_address;
    end else if (lookup_valid) begin
      request_address = lookup_address;
    end else begin
      request_address = source_address;
    end
  end

  // port register beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      port_write <= 1'b0;
      port_lookup <= 1'b0;
      port_source <= 1'b0;
    end else begin
      port_write <= accept_write;
      port_lookup <= accept_lookup;
      port_source <= accept_source;
    end
  end

  vrt_clock_gate u_address_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    port_address <= request_address;
  end

  vrt_clock_gate u_data_gate (
    .clk(clk),
    .enable(accept_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= write_data;
  end

  vrt_sram u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(port_lookup | port_source),
    .write_enable(port_write),
    .address(port_address),
    .write_data(port_data),
    .read_data(macro_data)
  );

  // read data register beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_lookup <= 1'b0;
      macro_source <= 1'b0;
      lookup_data_valid <= 1'b0;
      source_data_valid <= 1'b0;
    end else begin
      macro_lookup <= port_lookup;
      macro_source <= port_source;
      lookup_data_valid <= macro_lookup;
      source_data_valid <= macro_source;
    end
  end

  vrt_clock_gate u_output_gate (
    .clk(clk),
    .enable(macro_lookup | macro_source),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
