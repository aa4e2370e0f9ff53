module lane_table_rule #(
  parameter int TAG_BITS = 3,
  parameter int ENTRIES = 8
) (
  input logic                clk,
  input logic                reset,
  input logic                scan_en,
  input logic                lookup_valid,
  input logic                lookup_ready,
  input logic [TAG_BITS-1:0] lookup_tag,
  input logic                lookup_skid_valid,
  input logic [TAG_BITS-1:0] lookup_skid_tag,
  input logic                reply_valid,
  input logic [TAG_BITS-1:0] reply_tag,
  input logic                sum_valid,
  input logic [TAG_BITS-1:0] sum_tag,
  input logic [ENTRIES-1:0]  entry_used,
  input logic [ENTRIES-1:0]  entry_done,
  input logic                busy
);

  logic [ENTRIES-1:0] outstanding;
  logic               was_outstanding;

  lookup_outstanding #(
    .TAG_BITS(TAG_BITS)
  ) u_outstanding (.*);

  always_ff @(posedge clk) begin
    was_outstanding <= !reset && (|outstanding);
  end

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // a reply comes only for an outstanding tag (crossbar-hold)
  always_comb begin
    if (reply_valid) begin
      assume (outstanding[reply_tag]);
    end
  end

  // the crossbar relies on a tag being sent again only after its reply
  always_comb begin
    if (lookup_valid) begin
      assert (!outstanding[lookup_tag]);
    end
  end

  // a lookup held in the crossbar keeps the lane busy
  always_comb begin
    if (was_outstanding) begin
      assert (busy);
    end
  end

  // table entries behind the lookups
  always_comb begin
    for (int tag = 0; tag < ENTRIES; tag++) begin
      if (outstanding[tag]) begin
        assert (entry_used[tag] && !entry_done[tag]);
      end
      if (!entry_used[tag]) begin
        assert (!entry_done[tag]);
      end
    end
    if (lookup_valid) begin
      assert (entry_used[lookup_tag] && !entry_done[lookup_tag]);
    end
    if (lookup_skid_valid) begin
      assert (lookup_valid && lookup_skid_tag != lookup_tag);
      assert (entry_used[lookup_skid_tag] && !entry_done[lookup_skid_tag] && !outstanding[lookup_skid_tag]);
    end
    if (sum_valid) begin
      assert (entry_used[sum_tag] && !entry_done[sum_tag] && !outstanding[sum_tag]);
      assert (!lookup_valid || lookup_tag != sum_tag);
      assert (!lookup_skid_valid || lookup_skid_tag != sum_tag);
    end
  end

endmodule

bind vrt_projection_lane lane_table_rule #(
  .TAG_BITS(TAG_BITS),
  .ENTRIES(ENTRIES)
) u_table_rule (.*);
