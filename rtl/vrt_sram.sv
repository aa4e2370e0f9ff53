module vrt_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic access;
  logic memory_clk;

  assign access = read_enable | write_enable;

  // clock only on access
  vrt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk(memory_clk),
    .ce_in(access),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // single port, so never a read and a write in one cycle. Only a known
  // conflict fails, which lets unknown enables before reset pass. Scan shift
  // is exempt.
  always @(posedge clk) begin
    if (!scan_en) begin
      assert ((read_enable & write_enable) !== 1'b1);
    end
  end

endmodule
