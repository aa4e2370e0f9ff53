module vrt_scatter_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [41:0] in_data,
  output logic        head_valid,
  output logic [41:0] head_data,
  input  logic        pop
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [1:0][41:0] entry_data;
  logic [1:0]       entry_clk;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;

  assign push = in_valid & in_ready;
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

  // entry storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [41:0] data;

    vrt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push & (write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

  // occupancy
  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      in_ready <= ~(entry_valid_next[0] & entry_valid_next[1]);
    end
  end

endmodule
