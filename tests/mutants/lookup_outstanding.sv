module lookup_outstanding #(
  parameter int TAG_BITS = 3
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       lookup_valid,
  input  logic                       lookup_ready,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  input  logic                       reply_valid,
  input  logic [TAG_BITS-1:0]        reply_tag,
  output logic [(1<<TAG_BITS)-1:0]   outstanding
);

  // a tag is outstanding from the lookup transfer until its reply
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      for (int tag = 0; tag < (1 << TAG_BITS); tag++) begin
        if (lookup_valid && lookup_ready && lookup_tag == TAG_BITS'(tag)) begin
          outstanding[tag] <= 1'b1;
        end else if (reply_valid && reply_tag == TAG_BITS'(tag)) begin
          outstanding[tag] <= 1'b0;
        end
      end
    end
  end

endmodule
