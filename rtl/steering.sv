// Bank steering and issue
module steering
  import fisher_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  bank_ready,

  input  logic        in_valid,
  input  logic [1:0]  in_opcode,
  input  logic [5:0]  in_requester,
  input  logic [LINE_BITS-1:0] in_line,
  output logic        in_ready,

  input  logic        unblock_valid,
  input  logic        unblock_recall,
  input  logic [LINE_BITS-1:0] unblock_line,
  output logic        unblock_accept,

  input  logic        maint_valid,
  input  logic [1:0]  maint_bank,
  input  logic [7:0]  maint_set,
  input  logic [2:0]  maint_way,
  output logic        maint_accept,

  input  logic [4:0]  result_buffer_count,
  input  logic        result_arriving,
  input  logic        result_pending,
  input  logic [1:0]  result_egress_release,
  input  logic        egress_release,
  input  logic [5:0]  table_used,
  output logic        completion_allowed,

  output logic [3:0]  op_valid,
  output logic        op_lookup,
  output logic [1:0]  op_kind,
  output logic [1:0]  op_opcode,
  output logic [5:0]  op_requester,
  output logic [LINE_BITS-1:0] op_line,
  output logic [2:0]  op_way
);

  localparam int QUEUE_DEPTH = 4;

  // Queue entry, holding the line without its bank bits
  typedef struct packed {
    logic [1:0]  opcode;
    logic [5:0]  requester;
    logic [26:0] tag;
    logic [7:0]  set;
    logic [4:0]  slice;
  } queued_t;

  queued_t     queue_entry [BANKS][QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer [BANKS];
  logic [1:0]  queue_read_pointer [BANKS];
  logic [2:0]  queue_count [BANKS];

  logic [2:0]  since_issue [BANKS];
  logic [BANKS-1:0] bank_ok;

  queued_t     incoming;
  logic [1:0]  in_bank;
  queued_t     head [BANKS];
  logic [BANKS-1:0] head_valid;

  logic [4:0]  slots_reserved;
  logic [5:0]  entries_reserved;
  logic [7:0]  egress_committed;
  logic [1:0]  result_release;
  logic        queue_release;
  logic [5:0]  slots_committed;
  logic [6:0]  entries_committed;
  logic        lookup_room;

  logic        unblock_go;
  logic        maint_go;
  logic [BANKS-1:0] lookup_request;
  logic        lookup_go;
  logic [1:0]  lookup_bank;
  logic [BANKS-1:0] lookup_grant;
  queued_t     lookup_head;
  logic [1:0]  round_robin;
  logic        issue;
  logic [1:0]  issue_bank;
  logic [BANKS-1:0] issued;
  logic [1:0]  issue_kind;
  logic [LINE_BITS-1:0] issue_line;
  logic        push;

  logic        register_clk;

  // Split the incoming request
  assign in_bank = in_line[BANK_LSB +: 2];
  assign incoming = '{opcode: in_opcode, requester: in_requester, tag: in_line[TAG_LSB +: TAG_BITS],
                      set: in_line[SET_LSB +: SET_BITS], slice: in_line[SLICE_LSB +: 5]};

  // Allow a bank two cycles, or four or more, after its last operation
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_ok
    assign bank_ok[b] = bank_ready[b] && ((since_issue[b] == 3'd1) || (since_issue[b] >= 3'd3));
  end

  // Take the queue head, or the incoming request into an empty queue
  for (genvar b = 0; b < BANKS; b++) begin : g_head
    assign head_valid[b] = (queue_count[b] != 3'd0) || (in_valid && (in_bank == 2'(b)));
    assign head[b] = (queue_count[b] != 3'd0) ? queue_entry[b][queue_read_pointer[b]] : incoming;
  end

  // Check reservations of result slots, table entries and egress entries
  // A lookup's two result slots are released when its result register loads.
  // That register then counts as one slot, because one word leaves the buffer,
  // or passes it, in the same cycle. A lookup needs two slots with one spare
  // kept for a completion, so the buffer of 16 never overflows.
  assign slots_committed = 6'(result_buffer_count) + 6'(slots_reserved) + 6'(result_pending);
  assign entries_committed = 7'(table_used) + 7'(entries_reserved);
  assign lookup_room = (slots_committed <= 6'd13)
                    && (egress_committed <= 8'(EGRESS_QUEUE_DEPTH - 3))
                    && (entries_committed < 7'(TXN_ENTRIES));

  // Leave a slot free for a completion message
  assign completion_allowed = (slots_committed < 6'd16);

  // Pick unblock, then maintenance, then a lookup in round-robin order
  assign unblock_go = unblock_valid && bank_ok[unblock_line[BANK_LSB +: 2]];
  assign maint_go = !unblock_go && maint_valid && bank_ok[maint_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign lookup_request[b] = head_valid[b] && bank_ok[b] && lookup_room && !unblock_go && !maint_go;
  end

  // Grant the first request at or after the round-robin pointer
  always_comb begin
    logic [2*BANKS-1:0] doubled;
    logic [BANKS-1:0]   rotated;
    logic [BANKS-1:0]   first;
    doubled = {lookup_request, lookup_request} >> round_robin;
    rotated = doubled[BANKS-1:0];
    first = rotated & (~rotated + 1'b1);
    doubled = {first, first} << round_robin;
    lookup_grant = doubled[2*BANKS-1:BANKS];
  end

  always_comb begin
    lookup_bank = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (lookup_grant[b]) begin
        lookup_bank = 2'(b);
      end
    end
  end

  always_comb begin
    lookup_head = '0;
    for (int b = 0; b < BANKS; b++) begin
      lookup_head = lookup_head | (head[b] & {$bits(queued_t){lookup_grant[b]}});
    end
  end

  assign lookup_go = (lookup_request != '0);
  assign issue = unblock_go || maint_go || lookup_go;

  always_comb begin
    if (unblock_go) begin
      issue_bank = unblock_line[BANK_LSB +: 2];
      issue_kind = unblock_recall ? KIND_UNBLOCK_RECALL : KIND_UNBLOCK;
      issue_line = unblock_line;
    end else if (maint_go) begin
      issue_bank = maint_bank;
      issue_kind = KIND_MAINTENANCE;
      issue_line = {27'd0, maint_set, maint_bank, 5'd0};
    end else begin
      issue_bank = lookup_bank;
      issue_kind = KIND_LOOKUP;
      issue_line = {lookup_head.tag, lookup_head.set, lookup_bank, lookup_head.slice};
    end
  end

  // Decode the issue per bank straight from the three choices
  for (genvar b = 0; b < BANKS; b++) begin : g_issued
    assign issued[b] = (unblock_go && (unblock_line[BANK_LSB +: 2] == 2'(b)))
                    || (maint_go && (maint_bank == 2'(b)))
                    || lookup_grant[b];
  end

  assign unblock_accept = unblock_go;
  assign maint_accept = maint_go;

  // Accept a request while its bank queue has room
  // A request issued straight from an empty queue is still written, and
  // popped in the same cycle, to keep the issue choice out of the write enables.
  assign in_ready = (queue_count[in_bank] != 3'(QUEUE_DEPTH));
  assign push = in_valid && in_ready;

  // Keep the per-bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic push_here;
    logic pop_here;

    assign push_here = push && (in_bank == 2'(b));
    assign pop_here = lookup_grant[b];

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic    entry_clk;
      queued_t stored;

      clock_gate u_entry_gate (
        .clk          (clk),
        .enable       (push_here && (queue_write_pointer[b] == 2'(e))),
        .reset_active (!rst_n),
        .test_enable  (scan_en),
        .gated_clk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign queue_entry[b][e] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write_pointer[b] <= 2'd0;
        queue_read_pointer[b] <= 2'd0;
        queue_count[b] <= 3'd0;
        since_issue[b] <= 3'd4;
      end else begin
        if (push_here) begin
          queue_write_pointer[b] <= queue_write_pointer[b] + 2'd1;
        end
        if (pop_here) begin
          queue_read_pointer[b] <= queue_read_pointer[b] + 2'd1;
        end
        queue_count[b] <= pop_here ? (queue_count[b] + 3'(push_here) - 3'd1) : (queue_count[b] + 3'(push_here));
        if (issued[b]) begin
          since_issue[b] <= 3'd0;
        end else if (since_issue[b] != 3'd4) begin
          since_issue[b] <= since_issue[b] + 3'd1;
        end
      end
    end
  end

  // Count reservations, released when the result comes back
  // Egress entries are released one cycle late, which only delays a lookup,
  // to keep the result decode and the queue read out of the counter path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_reserved <= 5'd0;
      entries_reserved <= 6'd0;
      egress_committed <= 8'd0;
      result_release <= 2'd0;
      queue_release <= 1'b0;
      round_robin <= 2'd0;
    end else begin
      slots_reserved <= slots_reserved + (lookup_go ? 5'd2 : 5'd0) - (result_arriving ? 5'd2 : 5'd0);
      entries_reserved <= entries_reserved + 6'(lookup_go) - 6'(result_pending);
      result_release <= result_pending ? result_egress_release : 2'd0;
      queue_release <= egress_release;
      egress_committed <= egress_committed + (lookup_go ? 8'd3 : 8'd0)
                          - 8'(result_release) - 8'(queue_release);
      if (lookup_go) begin
        round_robin <= lookup_bank + 2'd1;
      end
    end
  end

  // Load the steering register
  clock_gate u_register_gate (
    .clk          (clk),
    .enable       (issue),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    op_kind <= issue_kind;
    op_opcode <= lookup_head.opcode;
    op_requester <= lookup_head.requester;
    op_line <= issue_line;
    op_way <= maint_way;
  end

`ifndef SYNTHESIS
  // Start checking after the first reset, because flops start from any state
  logic checked;

  initial begin
    checked = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checked <= 1'b1;
    end
  end

  // Check that reservations stay within the resources they stand for
  always @(posedge clk) begin
    if (checked && rst_n === 1'b1) begin
      if (egress_committed > 8'(EGRESS_QUEUE_DEPTH) || slots_reserved > 5'd16 || entries_reserved > 6'(TXN_ENTRIES)) begin
        $error("steering: reservation count out of range");
      end
      if (issue === 1'b1 && bank_ok[issue_bank] !== 1'b1) begin
        $error("steering: issue to bank %0d against the gap rule", issue_bank);
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_lookup <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        op_valid[b] <= issued[b];
      end
      op_lookup <= lookup_go;
    end
  end

endmodule
