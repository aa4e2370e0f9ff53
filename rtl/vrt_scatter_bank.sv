module vrt_scatter_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_slot,
  input  logic        push,
  output logic        push_ready,
  input  logic [7:0]  push_address,
  input  logic        push_entry,
  input  logic [27:0] push_value,
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic [55:0] read_data,
  input  logic [55:0] forward_data,
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [55:0] write_data,
  output logic        busy
);

  logic        queue_busy;
  logic        head_valid;
  logic [7:0]  head_address;
  logic [55:0] head_value;

  logic        issue_forward;
  logic [2:0]  stage_valid;
  logic [2:0]  stage_clk;
  logic [7:0]  stage1_address;
  logic [55:0] stage1_value;
  logic        stage1_forward;
  logic [7:0]  stage2_address;
  logic [55:0] stage2_value;
  logic        stage2_forward;
  logic [7:0]  stage3_address;
  logic [55:0] stage3_value;
  logic        stage3_forward;

  logic [55:0] old_word;
  logic [27:0] merged_even;
  logic [27:0] merged_odd;

  // bank queue
  vrt_scatter_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(push),
    .push_ready(push_ready),
    .push_address(push_address),
    .push_entry(push_entry),
    .push_value(push_value),
    .pop(read_request),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_value(head_value),
    .busy(queue_busy)
  );

  // read issue in a read slot
  assign read_request = read_slot & head_valid;
  assign read_address = head_address;

  // The read of this update reaches the macro after the write of every older
  // update except the one issued two cycles before, which is in stage 2 now.
  // That one is forwarded from the write register at the merge.
  assign issue_forward = stage_valid[1] & (stage2_address == head_address);

  // loop stages 1 to 3
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], read_request};
    end
  end

  vrt_clock_gate u_stage1_clock_gate (
    .clk(clk),
    .enable(read_request),
    .test_enable(scan_en),
    .gated_clk(stage_clk[0])
  );

  vrt_clock_gate u_stage2_clock_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage_clk[1])
  );

  vrt_clock_gate u_stage3_clock_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage_clk[2])
  );

  always_ff @(posedge stage_clk[0]) begin
    stage1_address <= head_address;
    stage1_value <= head_value;
    stage1_forward <= issue_forward;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage2_address <= stage1_address;
    stage2_value <= stage1_value;
    stage2_forward <= stage1_forward;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage3_address <= stage2_address;
    stage3_value <= stage2_value;
    stage3_forward <= stage2_forward;
  end

  // merge with the read or forwarded word
  assign old_word = stage3_forward ? forward_data : read_data;

  vrt_entry_merge u_merge_even (
    .entry(old_word[27:0]),
    .update(stage3_value[27:0]),
    .merged(merged_even)
  );

  vrt_entry_merge u_merge_odd (
    .entry(old_word[55:28]),
    .update(stage3_value[55:28]),
    .merged(merged_odd)
  );

  // write in the next write slot
  assign write_request = stage_valid[2];
  assign write_address = stage3_address;
  assign write_data = {merged_odd, merged_even};

  assign busy = queue_busy | (|stage_valid);

endmodule
