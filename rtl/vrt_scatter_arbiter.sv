module vrt_scatter_arbiter #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [COUNT-1:0] request,
  input  logic             enable,
  output logic [COUNT-1:0] grant
);

  localparam int POINTER_BITS = $clog2(COUNT);

  logic [POINTER_BITS-1:0] first;
  logic [POINTER_BITS-1:0] chosen;
  logic                    found;

  // round robin from the requester after the last grant
  always_comb begin
    chosen = first;
    found = 1'b0;
    for (int offset = 0; offset < COUNT; offset++) begin
      int index;
      index = int'(first) + offset;
      if (index >= COUNT) begin
        index = index - COUNT;
      end
      if (!found && request[index]) begin
        chosen = POINTER_BITS'(index);
        found = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[chosen] = found & enable;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
    end else if (found & enable) begin
      first <= (int'(chosen) == COUNT - 1) ? '0 : chosen + 1'b1;
    end
  end

endmodule
