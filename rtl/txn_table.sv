// Transaction table
module txn_table
  import fisher_pkg::*;
  import message_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ack_valid,
  input  logic [TXN_BITS-1:0] ack_txn,
  output logic        ev_drop_ack,

  input  logic        alloc_valid,
  input  logic        alloc_recall,
  input  logic        alloc_message,
  input  logic        alloc_grant_m,
  input  logic [LINE_BITS-1:0] alloc_line,
  input  logic [5:0]  alloc_requester,
  input  logic        alloc_count_one,
  output logic [TXN_BITS-1:0] alloc_index,

  input  logic        sent_valid,
  input  logic [TXN_BITS-1:0] sent_txn,
  input  logic [COUNT_BITS-1:0] sent_count,

  input  logic        completion_allowed,
  output logic        completion_valid,
  output logic [63:0] completion_word,

  output logic        unblock_valid,
  output logic        unblock_recall,
  output logic [LINE_BITS-1:0] unblock_line,
  input  logic        unblock_accept,

  input  logic [TXN_BITS-1:0] lookup_txn,
  output logic [LINE_BITS-1:0] lookup_line,

  output logic [5:0]  used
);

  localparam int ENTRIES = TXN_ENTRIES;

  typedef struct packed {
    logic        recall;
    logic        message;
    logic        grant_m;
    logic [5:0]  requester;
    logic [LINE_BITS-1:0] line;
  } fixed_t;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_outstanding;
  logic [ENTRIES-1:0] entry_finishing;
  logic [COUNT_BITS-1:0] entry_count [ENTRIES];
  fixed_t             entry_fixed [ENTRIES];

  logic [ENTRIES-1:0] count_nonzero;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] done_registered;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] free_after_alloc;
  logic [4:0]         lowest_free;
  logic [4:0]         lowest_free_after_alloc;
  logic [4:0]         lowest_done;
  logic               any_done;
  logic [ENTRIES-1:0] ack_select;
  logic               ack_known;

  logic               completion_held;
  logic [4:0]         completion_index;
  fixed_t             completion_fixed;
  logic               completion_move;
  logic               completion_load;
  logic               completion_clk;
  direct_word_t       grant_word;

  logic [4:0]         unblock_index;
  logic               unblock_clk;

  // Find the lowest set bit of a vector
  function automatic logic [4:0] lowest_set(input logic [ENTRIES-1:0] vector);
    lowest_set = 5'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_set = 5'(i);
      end
    end
  endfunction

  // Decode entry conditions
  for (genvar i = 0; i < ENTRIES; i++) begin : g_flags
    assign count_nonzero[i] = entry_valid[i] && (entry_count[i] != 7'd0);
    assign done[i] = entry_valid[i] && !entry_outstanding[i] && (entry_count[i] == 7'd0) && !entry_finishing[i];
  end

  // Register each acknowledgment as a one-hot entry select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_select <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        ack_select[i] <= ack_valid && (ack_txn == 5'(i));
      end
    end
  end

  // Drop an acknowledgment to a free entry or to a count of zero
  assign ack_known = |(ack_select & count_nonzero);
  assign ev_drop_ack = (ack_select != '0) && !ack_known;

  // Keep the next free index ready for the result stage
  assign free_entries = ~entry_valid;
  assign free_after_alloc = free_entries & ~(ENTRIES'(1) << alloc_index);
  assign lowest_free = lowest_set(free_entries);
  assign lowest_free_after_alloc = lowest_set(free_after_alloc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= 5'd0;
    end else begin
      alloc_index <= alloc_valid ? lowest_free_after_alloc : lowest_free;
    end
  end

  // Update each entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       allocate_here;
    logic       decrement_here;
    logic       add_here;
    logic [6:0] addend;
    logic       fixed_clk;
    fixed_t     stored;

    assign allocate_here = alloc_valid && (alloc_index == 5'(i));
    assign decrement_here = ack_select[i] && count_nonzero[i];
    assign add_here = sent_valid && (sent_txn == 5'(i));
    assign addend = (add_here ? sent_count : 7'd0) - 7'(decrement_here);

    clock_gate u_fixed_gate (
      .clk          (clk),
      .enable       (allocate_here),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
      stored <= '{recall: alloc_recall, message: alloc_message, grant_m: alloc_grant_m,
                  requester: alloc_requester, line: alloc_line};
    end

    assign entry_fixed[i] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_outstanding[i] <= 1'b0;
        entry_finishing[i] <= 1'b0;
        entry_count[i] <= 7'd0;
      end else if (allocate_here) begin
        entry_valid[i] <= 1'b1;
        entry_outstanding[i] <= 1'b1;
        entry_finishing[i] <= 1'b0;
        entry_count[i] <= 7'(alloc_count_one);
      end else begin
        entry_count[i] <= entry_count[i] + addend;
        if (add_here) begin
          entry_outstanding[i] <= 1'b0;
        end
        if (completion_load && (lowest_done == 5'(i))) begin
          entry_finishing[i] <= 1'b1;
        end
        if (unblock_accept && (unblock_index == 5'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Count entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 6'd0;
    end else begin
      used <= used + 6'(alloc_valid) - 6'(unblock_accept);
    end
  end

  // Select a finished transaction from the registered done flags
  // The flags are one cycle old, which is safe because a selection is made
  // at most every other cycle and marks its entry before the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_registered <= '0;
    end else begin
      done_registered <= done;
    end
  end

  assign lowest_done = lowest_set(done_registered);
  assign any_done = (done_registered != '0);
  assign completion_load = any_done && !completion_held;

  // Emit the completion message, then hand the entry over for its unblock
  assign completion_move = completion_held && !unblock_valid && (!completion_fixed.message || completion_allowed);

  assign grant_word = '{last: 1'b0, spare: 1'b0, destination: completion_fixed.requester,
                        line: completion_fixed.line, requester: completion_fixed.requester,
                        txn: completion_index, kind: completion_fixed.grant_m ? MSG_GRANT_M : MSG_GRANT_E};
  assign completion_valid = completion_move && completion_fixed.message;
  assign completion_word = 64'(grant_word);

  clock_gate u_completion_gate (
    .clk          (clk),
    .enable       (completion_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_index <= lowest_done;
    completion_fixed <= entry_fixed[lowest_done];
  end

  clock_gate u_unblock_gate (
    .clk          (clk),
    .enable       (completion_move),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (unblock_clk)
  );

  always_ff @(posedge unblock_clk) begin
    unblock_index <= completion_index;
    unblock_recall <= completion_fixed.recall;
    unblock_line <= completion_fixed.line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_held <= 1'b0;
      unblock_valid <= 1'b0;
    end else begin
      if (completion_load) begin
        completion_held <= 1'b1;
      end else if (completion_move) begin
        completion_held <= 1'b0;
      end
      if (completion_move) begin
        unblock_valid <= 1'b1;
      end else if (unblock_accept) begin
        unblock_valid <= 1'b0;
      end
    end
  end

  // Read the line of an Inv for the egress stage
  assign lookup_line = entry_fixed[lookup_txn].line;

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

  // Check the reservations
  always @(posedge clk) begin
    if (checked && rst_n === 1'b1 && alloc_valid === 1'b1 && entry_valid[alloc_index] !== 1'b0) begin
      $error("txn_table: allocation of entry %0d, which is in use", alloc_index);
    end
    if (checked && rst_n === 1'b1 && sent_valid === 1'b1 && entry_valid[sent_txn] !== 1'b1) begin
      $error("txn_table: message report for free entry %0d", sent_txn);
    end
  end
`endif

endmodule
