module window_reply_rule (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic lookup_valid,
  input logic lookup_ready,
  input logic lookup_data_valid
);

  logic [2:0] accepted;

  lookup_accepted u_accepted (.*);

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // the crossbar relies on this timing
  always_comb begin
    assert (lookup_data_valid == accepted[2]);
  end

endmodule

bind vrt_window_bank window_reply_rule u_reply_rule (.*);
