// Egress path, multicast stage and credits
module egress
  import fisher_pkg::*;
  import message_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        message0_valid,
  input  logic [63:0] message0,
  input  logic        message1_valid,
  input  logic [63:0] message1,
  input  logic        completion_valid,
  input  logic [63:0] completion_word,

  input  logic        request_credit_returned,
  input  logic        egr_credit,
  output logic        egr_valid,
  output logic [63:0] egr_message,
  output logic [CORES-1:0] egr_mask,

  output logic [TXN_BITS-1:0] lookup_txn,
  input  logic [LINE_BITS-1:0] lookup_line,

  output logic        sent_valid,
  output logic [TXN_BITS-1:0] sent_txn,
  output logic [COUNT_BITS-1:0] sent_count,

  output logic [4:0]  result_buffer_count,
  output logic        egress_release,
  output logic        ev_drop_credit,
  output logic [7:0]  occupancy
);

  localparam int BUFFER_DEPTH = 16;

  // Result buffer
  logic [63:0] buffer_entry [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_write_select;
  logic [BUFFER_DEPTH-1:0] buffer_select_next;
  logic [4:0]  buffer_count_base;
  logic [4:0]  buffer_count_next;
  logic [3:0]  buffer_read_pointer;
  logic [63:0] sequence_word [3];
  logic [63:0] buffer_word [3];
  logic [1:0]  sequence_length;
  logic        buffer_empty;
  logic [1:0]  buffer_skip;
  logic [1:0]  buffer_writes;

  // Egress queue
  logic        queue_in_valid;
  logic [63:0] queue_in_word;
  logic        queue_head_valid;
  logic [63:0] queue_head_data;
  logic        queue_pop;
  logic        queue_push;
  logic        queue_empty;
  logic        queue_empty_copy;
  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;

  // Multicast stage
  logic        select_valid;
  logic [63:0] select_word;
  logic        stage_take;
  logic        stage_load;
  logic        stage_clk;
  logic        stage_valid;
  logic [63:0] stage_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Each view of the word uses only its own fields
  direct_word_t stage_direct;
  inv_word_t   stage_inv;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage_is_inv;
  logic [63:0] holder_mask;
  logic [63:0] stage_mask;

  // Output and credits
  logic        send;
  logic [LINE_BITS-1:0] send_line;
  logic        credit_input;
  logic        credits_enabled;
  logic [6:0]  credits;
  logic        credit_arrives;
  logic        report_valid;
  logic [TXN_BITS-1:0] report_txn;
  logic        report_is_inv;

  // Order the result messages ahead of the completion
  assign sequence_word[0] = message0_valid ? message0 : completion_word;
  assign sequence_word[1] = message1_valid ? message1 : completion_word;
  assign sequence_word[2] = completion_word;
  assign sequence_length = 2'(message0_valid) + 2'(message1_valid) + 2'(completion_valid);

  // Bypass the result buffer with the first word when it is empty
  assign buffer_empty = (result_buffer_count == 5'd0);
  assign buffer_skip = (buffer_empty && (sequence_length != 2'd0)) ? 2'd1 : 2'd0;
  assign buffer_writes = sequence_length - buffer_skip;
  assign queue_in_valid = !buffer_empty || (sequence_length != 2'd0);
  assign queue_in_word = buffer_empty ? sequence_word[0] : buffer_entry[buffer_read_pointer];

  // Line up the words to be written with the entries after the write pointer
  // The late skip selects only among three words, and each entry picks its
  // word by its distance from the one-hot pointer.
  assign buffer_word[0] = (buffer_skip != 2'd0) ? sequence_word[1] : sequence_word[0];
  assign buffer_word[1] = (buffer_skip != 2'd0) ? sequence_word[2] : sequence_word[1];
  assign buffer_word[2] = sequence_word[2];

  // Rotate the one-hot write pointer by the words written
  always_comb begin
    case (buffer_writes)
      2'd0: buffer_select_next = buffer_write_select;
      2'd1: buffer_select_next = {buffer_write_select[BUFFER_DEPTH-2:0], buffer_write_select[BUFFER_DEPTH-1]};
      2'd2: buffer_select_next = {buffer_write_select[BUFFER_DEPTH-3:0], buffer_write_select[BUFFER_DEPTH-1:BUFFER_DEPTH-2]};
      default: buffer_select_next = {buffer_write_select[BUFFER_DEPTH-4:0], buffer_write_select[BUFFER_DEPTH-1:BUFFER_DEPTH-3]};
    endcase
  end

  // Count the entries, with the late write count selecting among sums
  assign buffer_count_base = result_buffer_count - 5'(!buffer_empty);

  always_comb begin
    case (buffer_writes)
      2'd0: buffer_count_next = buffer_count_base;
      2'd1: buffer_count_next = buffer_count_base + 5'd1;
      2'd2: buffer_count_next = buffer_count_base + 5'd2;
      default: buffer_count_next = buffer_count_base + 5'd3;
    endcase
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic        at_first;
    logic        at_second;
    logic        at_third;
    logic        write_here;
    logic        entry_clk;
    logic [63:0] stored;

    assign at_first = buffer_write_select[e];
    assign at_second = buffer_write_select[(e + BUFFER_DEPTH - 1) % BUFFER_DEPTH];
    assign at_third = buffer_write_select[(e + BUFFER_DEPTH - 2) % BUFFER_DEPTH];
    assign write_here = (at_first && (buffer_writes >= 2'd1))
                     || (at_second && (buffer_writes >= 2'd2))
                     || (at_third && (buffer_writes == 2'd3));

    clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (write_here),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= at_first ? buffer_word[0] : (at_second ? buffer_word[1] : buffer_word[2]);
    end

    assign buffer_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_select <= BUFFER_DEPTH'(1);
      buffer_read_pointer <= 4'd0;
      result_buffer_count <= 5'd0;
    end else begin
      buffer_write_select <= buffer_select_next;
      if (!buffer_empty) begin
        buffer_read_pointer <= buffer_read_pointer + 4'd1;
      end
      result_buffer_count <= buffer_count_next;
    end
  end

  // Write the egress queue, or pass the word to the stage when the queue is empty
  assign send = stage_valid && (credits != 7'd0);
  assign stage_take = !stage_valid || send;
  // Control takes its own copy of the empty flag, and the other copy selects the data word
  assign queue_pop = !queue_empty_copy && queue_head_valid && stage_take;
  assign queue_push = queue_in_valid && !(queue_empty_copy && stage_take);
  assign egress_release = ram_read_enable || (queue_in_valid && queue_empty_copy && stage_take);

  queue_control #(
    .WIDTH        (64),
    .ADDRESS_BITS (7)
  ) u_egress_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .push_valid        (queue_push),
    .push_data         (queue_in_word),
    .head_valid        (queue_head_valid),
    .head_data         (queue_head_data),
    .pop               (queue_pop),
    .empty             (queue_empty),
    .empty_copy        (queue_empty_copy),
    .occupancy         (occupancy),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

  queue_ram u_egress_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // Take the queue head, or the new word when the queue is empty
  assign select_valid = queue_empty_copy ? queue_in_valid : queue_head_valid;
  assign select_word = queue_empty ? queue_in_word : queue_head_data;
  assign stage_load = select_valid && stage_take;

  clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (stage_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= select_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_take) begin
      stage_valid <= select_valid;
    end
  end

  // Expand the destination mask
  assign stage_direct = direct_word_t'(stage_word);
  assign stage_inv = inv_word_t'(stage_word);
  assign stage_is_inv = (stage_direct.kind == MSG_INV);

  always_comb begin
    holder_mask = 64'd0;
    if (stage_inv.format) begin
      for (int k = 0; k < 16; k++) begin
        holder_mask[4*k +: 4] = {4{stage_inv.sharers[k]}};
      end
    end else begin
      holder_mask = {48'd0, stage_inv.sharers[15:0]} << {stage_inv.sharers[17:16], 4'b0000};
    end
    if (stage_inv.drop_owner) begin
      holder_mask[stage_inv.owner] = 1'b0;
    end
    if (stage_inv.drop_requester) begin
      holder_mask[stage_inv.requester] = 1'b0;
    end
  end

  assign stage_mask = stage_is_inv ? holder_mask : (64'd1 << stage_direct.destination);

  // Take the address of an Inv from the table
  assign lookup_txn = stage_direct.txn;
  assign send_line = stage_is_inv ? lookup_line : stage_direct.line;

  // Drive the south port from flops, zero while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_message <= 64'd0;
      egr_mask <= 64'd0;
    end else begin
      egr_valid <= send;
      egr_message <= send ? {8'd0, send_line, stage_direct.requester, stage_direct.txn, stage_direct.kind} : 64'd0;
      egr_mask <= send ? stage_mask : 64'd0;
    end
  end

  // Count the holders of a sent Inv and report the last message of a transaction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      report_valid <= send && stage_direct.last;
      sent_valid <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_txn <= stage_direct.txn;
    report_is_inv <= stage_is_inv;
    sent_txn <= report_txn;
    sent_count <= report_is_inv ? 7'($countones(egr_mask)) : 7'd0;
  end

  // Count egress credits, starting after the first request credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credits_enabled <= 1'b0;
      credits <= 7'd0;
      ev_drop_credit <= 1'b0;
    end else begin
      credit_input <= egr_credit;
      if (request_credit_returned) begin
        credits_enabled <= 1'b1;
      end
      credits <= credits + 7'(credit_arrives) - 7'(send);
      ev_drop_credit <= credits_enabled && credit_input && (credits == 7'(EGRESS_CREDIT_MAX)) && !send;
    end
  end

  assign credit_arrives = credits_enabled && credit_input && !((credits == 7'(EGRESS_CREDIT_MAX)) && !send);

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

  // Check that the reservations keep the result buffer from overflowing
  always @(posedge clk) begin
    if (checked && rst_n === 1'b1 && (32'(result_buffer_count) + 32'(buffer_writes) - 32'(!buffer_empty)) > BUFFER_DEPTH) begin
      $error("egress: result buffer overflow");
    end
  end
`endif

endmodule
