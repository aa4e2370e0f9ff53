module vrt_lookup_crossbar #(
  parameter int LANES = 4,
  parameter int TAG_BITS = 3
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [LANES-1:0]                lookup_valid,
  output logic [LANES-1:0]                lookup_ready,
  input  logic [LANES-1:0][3:0]           lookup_bank,
  input  logic [LANES-1:0][7:0]           lookup_address,
  input  logic [LANES-1:0][1:0]           lookup_select,
  input  logic [LANES-1:0][TAG_BITS-1:0]  lookup_tag,
  output logic [LANES-1:0]                reply_valid,
  output logic [LANES-1:0][TAG_BITS-1:0]  reply_tag,
  output logic [LANES-1:0][15:0]          reply_vector,
  output logic [15:0]                     bank_valid,
  input  logic [15:0]                     bank_ready,
  output logic [15:0][7:0]                bank_address,
  input  logic [15:0]                     bank_data_valid,
  input  logic [15:0][63:0]               bank_data,
  output logic                            busy
);

  // one queue for bank b of both fields, four entries each
  localparam int QUEUES = 8;
  localparam int DEPTH = 4;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int DEPTH_BITS = $clog2(DEPTH);

  // issue to reply: request register, then the three cycles of the bank
  localparam int DELAY = 4;

  // first set bit at or after start, else the first set bit
  function automatic logic [3:0] first_from(
    input logic [7:0] request,
    input logic [2:0] start,
    input int         size
  );
    logic       found;
    logic       found_after;
    logic [2:0] index;
    logic [2:0] index_after;
    found = 1'b0;
    found_after = 1'b0;
    index = '0;
    index_after = '0;
    for (int position = size - 1; position >= 0; position--) begin
      if (request[position]) begin
        found = 1'b1;
        index = 3'(position);
      end
      if (request[position] && 3'(position) >= start) begin
        found_after = 1'b1;
        index_after = 3'(position);
      end
    end
    return {found, found_after ? index_after : index};
  endfunction

  // input register and skid register of each lane
  logic [LANES-1:0]               head_valid;
  logic [LANES-1:0][3:0]          head_bank;
  logic [LANES-1:0][7:0]          head_address;
  logic [LANES-1:0][1:0]          head_select;
  logic [LANES-1:0][TAG_BITS-1:0] head_tag;
  logic [LANES-1:0]               skid_valid;
  logic [LANES-1:0]               head_pop;

  assign lookup_ready = ~skid_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    logic                push;
    logic                head_free;
    logic [3:0]          skid_bank;
    logic [7:0]          skid_address;
    logic [1:0]          skid_select;
    logic [TAG_BITS-1:0] skid_tag;
    logic [3:0]          bank;
    logic [7:0]          address;
    logic [1:0]          select;
    logic [TAG_BITS-1:0] tag;
    logic                head_clk;
    logic                skid_clk;

    assign push = lookup_valid[lane] && !skid_valid[lane];
    assign head_free = !head_valid[lane] || head_pop[lane];

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[lane] <= 1'b0;
        skid_valid[lane] <= 1'b0;
      end else if (head_free) begin
        head_valid[lane] <= skid_valid[lane] || push;
        skid_valid[lane] <= 1'b0;
      end else if (push) begin
        skid_valid[lane] <= 1'b1;
      end
    end

    vrt_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_free & (skid_valid[lane] | push)),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (skid_valid[lane]) begin
        bank <= skid_bank;
        address <= skid_address;
        select <= skid_select;
        tag <= skid_tag;
      end else begin
        bank <= lookup_bank[lane];
        address <= lookup_address[lane];
        select <= lookup_select[lane];
        tag <= lookup_tag[lane];
      end
    end

    assign head_bank[lane] = bank;
    assign head_address[lane] = address;
    assign head_select[lane] = select;
    assign head_tag[lane] = tag;

    vrt_clock_gate u_skid_gate (
      .clk(clk),
      .enable(!head_free & push),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_bank <= lookup_bank[lane];
      skid_address <= lookup_address[lane];
      skid_select <= lookup_select[lane];
      skid_tag <= lookup_tag[lane];
    end
  end

  // lanes whose head lookups read the same word
  logic [LANES-1:0][LANES-1:0] same_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_word[lane][other] = head_bank[lane] == head_bank[other] && head_address[lane] == head_address[other];
      end
    end
  end

  // queue entries
  logic [QUEUES-1:0][DEPTH-1:0]                          entry_used;
  logic [QUEUES-1:0][DEPTH-1:0]                          entry_issued;
  logic [QUEUES-1:0][DEPTH-1:0]                          entry_field;
  logic [QUEUES-1:0][DEPTH-1:0][7:0]                     entry_address;
  logic [QUEUES-1:0][DEPTH-1:0][LANES-1:0]               entry_member;
  logic [QUEUES-1:0][DEPTH-1:0][LANES-1:0][TAG_BITS-1:0] entry_tag;
  logic [QUEUES-1:0][DEPTH-1:0][LANES-1:0][1:0]          entry_select;

  // candidate of each queue for issue
  logic [QUEUES-1:0]                 candidate_valid;
  logic [QUEUES-1:0][DEPTH_BITS-1:0] candidate_entry;
  logic [QUEUES-1:0][LANES-1:0]      candidate_member;
  logic [QUEUES-1:0]                 issue;

  // per lane grant over queues, one rotating start for every lane
  logic [2:0]                   queue_start;
  logic [LANES-1:0]             grant_valid;
  logic [LANES-1:0][2:0]        grant_queue;
  logic [LANES-1:0][QUEUES-1:0] lane_request;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        lane_request[lane][queue] = candidate_valid[queue] && candidate_member[queue][lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    logic [3:0] pick;

    assign pick = first_from(lane_request[lane], queue_start, QUEUES);
    assign grant_valid[lane] = pick[3];
    assign grant_queue[lane] = pick[2:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_start <= '0;
    end else begin
      queue_start <= queue_start + 1'b1;
    end
  end

  // a queue issues when every lane of its candidate grants it, so no lane gets two replies in a cycle
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      issue[queue] = candidate_valid[queue];
      for (int lane = 0; lane < LANES; lane++) begin
        if (candidate_member[queue][lane] && !(grant_valid[lane] && grant_queue[lane] == 3'(queue))) begin
          issue[queue] = 1'b0;
        end
      end
    end
  end

  logic [QUEUES-1:0]        request_valid;
  logic [QUEUES-1:0]        request_field;
  logic [QUEUES-1:0][7:0]   request_address;
  logic [LANES-1:0][QUEUES-1:0] accept_lane;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic [LANES-1:0]      wanted;
    logic [3:0]            winner_pick;
    logic [LANE_BITS-1:0]  winner;
    logic [LANE_BITS-1:0]  lane_start;
    logic [LANES-1:0]      match;
    logic [3:0]            free_pick;
    logic [DEPTH_BITS-1:0] write_entry;
    logic                  accept;
    logic [DEPTH-1:0]      waiting;
    logic [3:0]            candidate_pick;
    logic [DEPTH_BITS-1:0] entry_start;
    logic [DEPTH_BITS-1:0] issue_entry;
    logic                  retire_valid;
    logic                  retire_nack;
    logic [DEPTH_BITS-1:0] retire_entry;
    logic                  request_clk;

    // lanes whose head lookup is for this queue
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        wanted[lane] = head_valid[lane] && head_bank[lane][2:0] == 3'(queue);
      end
    end

    assign winner_pick = first_from(8'(wanted), 3'(lane_start), LANES);
    assign winner = LANE_BITS'(winner_pick[2:0]);

    // lanes that read the same word join the winner's entry
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        match[lane] = wanted[lane] && same_word[lane][winner];
      end
    end

    assign free_pick = first_from(8'(~entry_used[queue]), 3'd0, DEPTH);
    assign write_entry = DEPTH_BITS'(free_pick[2:0]);
    assign accept = winner_pick[3] && free_pick[3];

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        accept_lane[lane][queue] = accept && match[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_start <= '0;
      end else if (accept) begin
        lane_start <= (winner == LANE_BITS'(LANES - 1)) ? '0 : winner + 1'b1;
      end
    end

    // issue candidate, round robin over waiting entries
    assign waiting = entry_used[queue] & ~entry_issued[queue];
    assign candidate_pick = first_from(8'(waiting), 3'(entry_start), DEPTH);
    assign candidate_valid[queue] = candidate_pick[3];
    assign candidate_entry[queue] = DEPTH_BITS'(candidate_pick[2:0]);
    assign candidate_member[queue] = entry_member[queue][candidate_entry[queue]];

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_start <= '0;
      end else if (issue[queue]) begin
        entry_start <= candidate_entry[queue] + 1'b1;
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic                            write_here;
      logic                            entry_clk;
      logic                            field;
      logic [7:0]                      address;
      logic [LANES-1:0]                member;
      logic [LANES-1:0][TAG_BITS-1:0]  tag;
      logic [LANES-1:0][1:0]           select;

      assign write_here = accept && write_entry == DEPTH_BITS'(entry);

      vrt_clock_gate u_entry_gate (
        .clk(clk),
        .enable(write_here),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        field <= head_bank[winner][3];
        address <= head_address[winner];
        member <= match;
        tag <= head_tag;
        select <= head_select;
      end

      assign entry_field[queue][entry] = field;
      assign entry_address[queue][entry] = address;
      assign entry_member[queue][entry] = member;
      assign entry_tag[queue][entry] = tag;
      assign entry_select[queue][entry] = select;

      // an entry is kept until its bank has taken it, and a refused request waits again
      always_ff @(posedge clk) begin
        if (reset) begin
          entry_used[queue][entry] <= 1'b0;
          entry_issued[queue][entry] <= 1'b0;
        end else if (write_here) begin
          entry_used[queue][entry] <= 1'b1;
          entry_issued[queue][entry] <= 1'b0;
        end else if (issue[queue] && candidate_entry[queue] == DEPTH_BITS'(entry)) begin
          entry_issued[queue][entry] <= 1'b1;
        end else if (retire_valid && retire_entry == DEPTH_BITS'(entry)) begin
          entry_used[queue][entry] <= retire_nack;
          entry_issued[queue][entry] <= 1'b0;
        end
      end
    end

    // request register toward the bank, valid for one cycle only. A request that the bank
    // refuses is not held but issued again later, so that every reply comes exactly
    // DELAY cycles after its issue and the lanes' reply slots stay free of collisions.
    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[queue] <= 1'b0;
        retire_valid <= 1'b0;
        retire_nack <= 1'b0;
      end else begin
        request_valid[queue] <= issue[queue];
        retire_valid <= request_valid[queue];
        retire_nack <= request_valid[queue] && !bank_ready[{request_field[queue], 3'(queue)}];
      end
    end

    vrt_clock_gate u_request_gate (
      .clk(clk),
      .enable(issue[queue]),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_field[queue] <= entry_field[queue][candidate_entry[queue]];
      request_address[queue] <= entry_address[queue][candidate_entry[queue]];
      issue_entry <= candidate_entry[queue];
    end

    always_ff @(posedge clk) begin
      retire_entry <= issue_entry;
    end

    assign bank_valid[queue] = request_valid[queue] && !request_field[queue];
    assign bank_valid[QUEUES + queue] = request_valid[queue] && request_field[queue];
    assign bank_address[queue] = request_address[queue];
    assign bank_address[QUEUES + queue] = request_address[queue];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_pop[lane] = |accept_lane[lane];
    end
  end

  // reply delay line of each lane
  logic [DELAY-1:0][LANES-1:0]               delay_valid;
  logic [DELAY-1:0][LANES-1:0][2:0]          delay_queue;
  logic [DELAY-1:0][LANES-1:0][TAG_BITS-1:0] delay_tag;
  logic [DELAY-1:0][LANES-1:0][1:0]          delay_select;

  // returned word of each queue, whose two banks never return in one cycle
  logic [QUEUES-1:0]       queue_data_valid;
  logic [QUEUES-1:0][63:0] queue_data;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_data_valid[queue] = bank_data_valid[queue] || bank_data_valid[QUEUES + queue];
      queue_data[queue] = bank_data_valid[QUEUES + queue] ? bank_data[QUEUES + queue] : bank_data[queue];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reply
    logic [2:0]            queue;
    logic [DEPTH_BITS-1:0] entry;
    logic [2:0]            reply_queue;
    logic [1:0]            reply_select;
    logic                  reply_load;
    logic [15:0]           selected;
    logic                  reply_clk;
    logic [TAG_BITS-1:0]   tag;
    logic [15:0]           vector;

    assign queue = grant_queue[lane];
    assign entry = candidate_entry[queue];

    always_ff @(posedge clk) begin
      if (reset) begin
        delay_valid[0][lane] <= 1'b0;
      end else begin
        delay_valid[0][lane] <= grant_valid[lane] && issue[queue];
      end
    end

    always_ff @(posedge clk) begin
      delay_queue[0][lane] <= queue;
      delay_tag[0][lane] <= entry_tag[queue][entry][lane];
      delay_select[0][lane] <= entry_select[queue][entry][lane];
    end

    for (genvar stage = 1; stage < DELAY; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        if (reset) begin
          delay_valid[stage][lane] <= 1'b0;
        end else begin
          delay_valid[stage][lane] <= delay_valid[stage - 1][lane];
        end
      end

      always_ff @(posedge clk) begin
        delay_queue[stage][lane] <= delay_queue[stage - 1][lane];
        delay_tag[stage][lane] <= delay_tag[stage - 1][lane];
        delay_select[stage][lane] <= delay_select[stage - 1][lane];
      end
    end

    // a refused request has no data and its slot passes empty
    assign reply_queue = delay_queue[DELAY - 1][lane];
    assign reply_select = delay_select[DELAY - 1][lane];
    assign reply_load = delay_valid[DELAY - 1][lane] && queue_data_valid[reply_queue];

    // and-or select of one vector among the 32 of the eight words
    always_comb begin
      selected = '0;
      for (int index = 0; index < QUEUES; index++) begin
        for (int part = 0; part < 4; part++) begin
          if (reply_queue == 3'(index) && reply_select == 2'(part)) begin
            selected = selected | queue_data[index][16 * part +: 16];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        reply_valid[lane] <= 1'b0;
      end else begin
        reply_valid[lane] <= reply_load;
      end
    end

    vrt_clock_gate u_reply_gate (
      .clk(clk),
      .enable(reply_load),
      .test_enable(scan_en),
      .gated_clk(reply_clk)
    );

    always_ff @(posedge reply_clk) begin
      tag <= delay_tag[DELAY - 1][lane];
      vector <= selected;
    end

    assign reply_tag[lane] = tag;
    assign reply_vector[lane] = vector;
  end

  // busy
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (|head_valid) || (|entry_used) || (|request_valid) || (|delay_valid) || (|reply_valid)
              || (|(lookup_valid & lookup_ready));
    end
  end

endmodule
