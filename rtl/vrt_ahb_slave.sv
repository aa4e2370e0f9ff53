module vrt_ahb_slave (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // a sequential transfer is taken like a nonsequential one
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // bits 31:27 belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        write_background,
  output logic        write_threshold,
  output logic        write_frame,
  output logic        write_commit,
  output logic [26:0] write_data,
  input  logic [15:0] staged_background,
  input  logic [8:0]  staged_threshold,
  input  logic [10:0] staged_width,
  input  logic [10:0] staged_height,
  input  logic        commit_pending,
  input  logic [15:0] reported_tiles,
  input  logic        reported_start_error
);

  localparam logic [31:0] IDENTIFIER = 32'h5652_5401;

  localparam logic [2:0] OFFSET_ID = 3'd0;
  localparam logic [2:0] OFFSET_BACKGROUND = 3'd1;
  localparam logic [2:0] OFFSET_THRESHOLD = 3'd2;
  localparam logic [2:0] OFFSET_FRAME = 3'd3;
  localparam logic [2:0] OFFSET_COMMIT = 3'd4;
  localparam logic [2:0] OFFSET_STATUS = 3'd5;

  logic       transfer;
  logic [2:0] register_index;
  logic       listed;
  logic       read_only;
  logic       legal;
  logic       take_read;
  logic       take_write;

  logic       error_first;
  logic       error_second;
  logic       read_identifier;
  logic       read_background;
  logic       read_threshold;
  logic       read_frame;
  logic       read_commit;
  logic       read_status;

  // address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign register_index = haddr[4:2];
  assign listed = (haddr[11:5] == 7'd0) & (register_index <= OFFSET_STATUS);
  assign read_only = (register_index == OFFSET_ID) | (register_index == OFFSET_STATUS);
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & listed & ~(hwrite & read_only);
  assign take_read = transfer & legal & ~hwrite;
  assign take_write = transfer & legal & hwrite;

  // data phase selects
  always_ff @(posedge hclk) begin
    if (hreset) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
      write_background <= 1'b0;
      write_threshold <= 1'b0;
      write_frame <= 1'b0;
      write_commit <= 1'b0;
      read_identifier <= 1'b0;
      read_background <= 1'b0;
      read_threshold <= 1'b0;
      read_frame <= 1'b0;
      read_commit <= 1'b0;
      read_status <= 1'b0;
    end else begin
      error_first <= transfer & ~legal;
      error_second <= error_first;
      write_background <= take_write & (register_index == OFFSET_BACKGROUND);
      write_threshold <= take_write & (register_index == OFFSET_THRESHOLD);
      write_frame <= take_write & (register_index == OFFSET_FRAME);
      write_commit <= take_write & (register_index == OFFSET_COMMIT);
      read_identifier <= take_read & (register_index == OFFSET_ID);
      read_background <= take_read & (register_index == OFFSET_BACKGROUND);
      read_threshold <= take_read & (register_index == OFFSET_THRESHOLD);
      read_frame <= take_read & (register_index == OFFSET_FRAME);
      read_commit <= take_read & (register_index == OFFSET_COMMIT);
      read_status <= take_read & (register_index == OFFSET_STATUS);
    end
  end

  assign write_data = hwdata[26:0];

  // two-cycle error response
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // read data from the current register values, so a read right after a
  // write returns the new value
  assign hrdata = ({32{read_identifier}} & IDENTIFIER)
                | ({32{read_background}} & {16'd0, staged_background})
                | ({32{read_threshold}} & {23'd0, staged_threshold})
                | ({32{read_frame}} & {5'd0, staged_height, 5'd0, staged_width})
                | ({32{read_commit}} & {31'd0, commit_pending})
                | ({32{read_status}} & {15'd0, reported_start_error, reported_tiles});

endmodule
