module lane_hold_rule #(
  parameter int ENTRIES = 8
) (
  input logic               reset,
  input logic               route_valid,
  input logic               route_lookup,
  input logic               lookup_skid_valid,
  input logic [ENTRIES-1:0] entry_used,
  input logic               source_ready
);

  logic hold;

  // stage 4 holds on a full source table, or on a lookup behind a full skid register
  assign hold = route_valid && (&entry_used || (route_lookup && lookup_skid_valid));

  always_comb begin
    if (!reset) begin
      assert (source_ready == !hold);
    end
  end

endmodule

bind vrt_projection_lane lane_hold_rule #(
  .ENTRIES(ENTRIES)
) u_hold_rule (.*);
