module crossbar_hold_rule #(
  parameter int LANES = 3,
  parameter int TAG_BITS = 3,
  parameter int QUEUES = 8,
  parameter int DEPTH = 4,
  parameter int DELAY = 4
) (
  input logic                                                 clk,
  input logic                                                 reset,
  input logic                                                 scan_en,
  input logic [LANES-1:0]                                     lookup_valid,
  input logic [LANES-1:0]                                     lookup_ready,
  input logic [LANES-1:0][TAG_BITS-1:0]                       lookup_tag,
  input logic [LANES-1:0]                                     reply_valid,
  input logic [LANES-1:0][TAG_BITS-1:0]                       reply_tag,
  input logic [15:0]                                          bank_valid,
  input logic [15:0]                                          bank_ready,
  input logic [15:0]                                          bank_data_valid,
  input logic [LANES-1:0]                                     head_valid,
  input logic [LANES-1:0][TAG_BITS-1:0]                       head_tag,
  input logic [LANES-1:0]                                     skid_valid,
  input logic [QUEUES-1:0][DEPTH-1:0]                         entry_used,
  input logic [QUEUES-1:0][DEPTH-1:0]                         entry_issued,
  input logic [QUEUES-1:0][DEPTH-1:0]                         entry_field,
  input logic [QUEUES-1:0][DEPTH-1:0][LANES-1:0]              entry_member,
  input logic [QUEUES-1:0][DEPTH-1:0][LANES-1:0][TAG_BITS-1:0] entry_tag,
  input logic [QUEUES-1:0]                                    request_valid,
  input logic [QUEUES-1:0]                                    request_field,
  input logic [DELAY-1:0][LANES-1:0]                          delay_valid,
  input logic [DELAY-1:0][LANES-1:0][2:0]                     delay_queue,
  input logic [DELAY-1:0][LANES-1:0][TAG_BITS-1:0]            delay_tag
);

  localparam int TAGS = 1 << TAG_BITS;
  localparam int DEPTH_BITS = $clog2(DEPTH);

  logic [LANES-1:0][TAGS-1:0] outstanding;
  logic [15:0][2:0]           accepted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lookup_outstanding #(
      .TAG_BITS(TAG_BITS)
    ) u_outstanding (
      .clk(clk),
      .reset(reset),
      .lookup_valid(lookup_valid[lane]),
      .lookup_ready(lookup_ready[lane]),
      .lookup_tag(lookup_tag[lane]),
      .reply_valid(reply_valid[lane]),
      .reply_tag(reply_tag[lane]),
      .outstanding(outstanding[lane])
    );
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    lookup_accepted u_accepted (
      .clk(clk),
      .reset(reset),
      .lookup_valid(bank_valid[bank]),
      .lookup_ready(bank_ready[bank]),
      .accepted(accepted[bank])
    );
  end

  // registers inside the crossbar's generate blocks
  logic [LANES-1:0][TAG_BITS-1:0]    skid_tag;
  logic [QUEUES-1:0][DEPTH_BITS-1:0] issue_entry;
  logic [QUEUES-1:0]                 retire_valid;
  logic [QUEUES-1:0]                 retire_nack;
  logic [QUEUES-1:0][DEPTH_BITS-1:0] retire_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_skid
    assign skid_tag[lane] = vrt_lookup_crossbar.g_input[lane].skid_tag;
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    assign issue_entry[queue] = vrt_lookup_crossbar.g_queue[queue].issue_entry;
    assign retire_valid[queue] = vrt_lookup_crossbar.g_queue[queue].retire_valid;
    assign retire_nack[queue] = vrt_lookup_crossbar.g_queue[queue].retire_nack;
    assign retire_entry[queue] = vrt_lookup_crossbar.g_queue[queue].retire_entry;
  end

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // a lane sends a tag again only after its reply (lane-table)
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_valid[lane]) begin
        assume (!outstanding[lane][lookup_tag[lane]]);
      end
    end
  end

  // a bank returns the word of each lookup that it took, three cycles later (window-reply)
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      assume (bank_data_valid[bank] == accepted[bank][2]);
    end
  end

  // the lane relies on a reply coming only for an outstanding tag
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reply_valid[lane]) begin
        assert (outstanding[lane][reply_tag[lane]]);
      end
    end
  end

  // a lookup in an input register or a queue has its tag outstanding
  always_comb begin
    if ((|head_valid) || (|entry_used)) begin
      assert (|outstanding);
    end
  end

  // issue, request and retire of each queue
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_used[queue][entry]) begin
          assert (|entry_member[queue][entry]);
        end
        if (entry_issued[queue][entry]) begin
          assert (entry_used[queue][entry]);
          assert ((request_valid[queue] && issue_entry[queue] == DEPTH_BITS'(entry))
                  || (retire_valid[queue] && retire_entry[queue] == DEPTH_BITS'(entry)));
        end
      end
      if (request_valid[queue]) begin
        assert (entry_issued[queue][issue_entry[queue]]);
        assert (request_field[queue] == entry_field[queue][issue_entry[queue]]);
      end
      if (retire_valid[queue]) begin
        assert (entry_issued[queue][retire_entry[queue]]);
        assert (!request_valid[queue] || issue_entry[queue] != retire_entry[queue]);
        assert (accepted[{entry_field[queue][retire_entry[queue]], 3'(queue)}][0] == !retire_nack[queue]);
        assert (!accepted[{!entry_field[queue][retire_entry[queue]], 3'(queue)}][0]);
      end else begin
        assert (!accepted[queue][0] && !accepted[QUEUES + queue][0]);
      end
    end
  end

  // the first two reply slots of a lane belong to the entry in the request and retire registers
  logic [2:0]            slot_queue;
  logic [DEPTH_BITS-1:0] slot_entry;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_valid[queue] && entry_member[queue][issue_entry[queue]][lane]) begin
          assert (delay_valid[0][lane] && delay_queue[0][lane] == 3'(queue));
        end
        if (retire_valid[queue] && entry_member[queue][retire_entry[queue]][lane]) begin
          assert (delay_valid[1][lane] && delay_queue[1][lane] == 3'(queue));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot_queue = delay_queue[0][lane];
      slot_entry = issue_entry[slot_queue];
      if (delay_valid[0][lane]) begin
        assert (request_valid[slot_queue] && entry_member[slot_queue][slot_entry][lane]);
        assert (entry_tag[slot_queue][slot_entry][lane] == delay_tag[0][lane]);
      end

      slot_queue = delay_queue[1][lane];
      slot_entry = retire_entry[slot_queue];
      if (delay_valid[1][lane]) begin
        assert (retire_valid[slot_queue] && entry_member[slot_queue][slot_entry][lane]);
        assert (entry_tag[slot_queue][slot_entry][lane] == delay_tag[1][lane]);
      end
    end
  end

  // each outstanding tag has exactly one holder: the input or skid register, a queue entry,
  // a later reply slot whose bank took the request, or the reply register
  logic [LANES-1:0][TAGS-1:0][5:0] holders;
  logic                            taken;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        holders[lane][tag] = '0;
        if (head_valid[lane] && head_tag[lane] == TAG_BITS'(tag)) begin
          holders[lane][tag] = holders[lane][tag] + 6'd1;
        end
        if (skid_valid[lane] && skid_tag[lane] == TAG_BITS'(tag)) begin
          holders[lane][tag] = holders[lane][tag] + 6'd1;
        end
        for (int queue = 0; queue < QUEUES; queue++) begin
          for (int entry = 0; entry < DEPTH; entry++) begin
            if (entry_used[queue][entry] && entry_member[queue][entry][lane]
                && entry_tag[queue][entry][lane] == TAG_BITS'(tag)) begin
              holders[lane][tag] = holders[lane][tag] + 6'd1;
            end
          end
        end
        for (int stage = 2; stage < DELAY; stage++) begin
          taken = accepted[delay_queue[stage][lane]][stage - 1]
                  || accepted[QUEUES + delay_queue[stage][lane]][stage - 1];
          if (delay_valid[stage][lane] && taken && delay_tag[stage][lane] == TAG_BITS'(tag)) begin
            holders[lane][tag] = holders[lane][tag] + 6'd1;
          end
        end
        if (reply_valid[lane] && reply_tag[lane] == TAG_BITS'(tag)) begin
          holders[lane][tag] = holders[lane][tag] + 6'd1;
        end
        assert (holders[lane][tag] == 6'(outstanding[lane][tag]));
      end
    end
  end

endmodule

bind vrt_lookup_crossbar crossbar_hold_rule #(
  .LANES(LANES),
  .TAG_BITS(TAG_BITS),
  .QUEUES(QUEUES),
  .DEPTH(DEPTH),
  .DELAY(DELAY)
) u_hold_rule (.*);
