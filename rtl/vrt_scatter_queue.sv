module vrt_scatter_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  output logic        push_ready,
  input  logic [7:0]  push_address,
  input  logic        push_entry,
  input  logic [27:0] push_value,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_address,
  output logic [55:0] head_value,
  output logic        busy
);

  localparam int DEPTH = 2;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    arrival_valid;
  logic [7:0]              arrival_address;
  logic                    arrival_entry;
  logic [27:0]             arrival_value;
  logic                    arrival_clk;
  logic                    arrival_move;
  logic                    arrival_append;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][7:0]   entry_address;
  logic [DEPTH-1:0][55:0]  entry_value;
  logic [DEPTH-1:0][27:0]  entry_merged;
  logic [DEPTH-1:0]        entry_match;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;

  // arrival register
  vrt_clock_gate u_arrival_clock_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_address <= push_address;
    arrival_entry <= push_entry;
    arrival_value <= push_value;
  end

  // the arrival waits for a free tail entry even when it would merge
  assign arrival_move = arrival_valid & ~entry_valid[tail_pointer];
  assign arrival_append = arrival_move & ~(|entry_match);
  assign push_ready = ~arrival_valid | arrival_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push | (arrival_valid & ~arrival_move);
    end
  end

  // merge into a waiting entry of the same word, never into the one leaving
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [55:0] value_next;
    logic [7:0]  address;
    logic [55:0] value;

    assign entry_match[i] = entry_valid[i]
                            & ~(pop & (head_pointer == POINTER_BITS'(i)))
                            & (entry_address[i] == arrival_address);

    vrt_entry_merge u_entry_merge (
      .entry(arrival_entry ? entry_value[i][55:28] : entry_value[i][27:0]),
      .update(arrival_value),
      .merged(entry_merged[i])
    );

    assign entry_write[i] = arrival_move
                            & (entry_match[i] | (~(|entry_match) & (tail_pointer == POINTER_BITS'(i))));

    // a new entry takes the arrival in its column and an empty other column
    assign value_next[55:28] = arrival_entry ? (entry_match[i] ? entry_merged[i] : arrival_value)
                                             : (entry_match[i] ? entry_value[i][55:28] : 28'd0);
    assign value_next[27:0] = arrival_entry ? (entry_match[i] ? entry_value[i][27:0] : 28'd0)
                                            : (entry_match[i] ? entry_merged[i] : arrival_value);

    vrt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      address <= arrival_address;
      value <= value_next;
    end

    assign entry_address[i] = address;
    assign entry_value[i] = value;
  end

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && head_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end else if (arrival_append && tail_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end
      end
      if (pop) begin
        head_pointer <= head_pointer + 1'b1;
      end
      if (arrival_append) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
    end
  end

  assign head_valid = entry_valid[head_pointer];
  assign head_address = entry_address[head_pointer];
  assign head_value = entry_value[head_pointer];
  assign busy = arrival_valid | (|entry_valid);

endmodule
