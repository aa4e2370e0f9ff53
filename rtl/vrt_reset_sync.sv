module vrt_reset_sync #(
  parameter bit IMMEDIATE_RELEASE = 0
) (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  // the only flops without scan, found by their reset_copy names
  logic reset_copy_first;
  logic reset_copy_second;

  always_ff @(posedge clk) begin
    reset_copy_first <= reset_n_pin;
    reset_copy_second <= reset_copy_first;
  end

  // scan mode hands the reset to the pin
  always_comb begin
    if (scan_mode) begin
      reset = ~reset_n_pin;
    end else if (IMMEDIATE_RELEASE) begin
      reset = ~reset_n_pin & ~reset_copy_second;
    end else begin
      reset = ~reset_copy_second;
    end
  end

endmodule
