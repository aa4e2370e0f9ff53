module lookup_accepted (
  input  logic       clk,
  input  logic       reset,
  input  logic       lookup_valid,
  input  logic       lookup_ready,
  output logic [2:0] accepted
);

  // a lookup that the bank takes returns its word three cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[1:0], lookup_valid && lookup_ready};
    end
  end

endmodule
