// Result stage and message forming
module result_stage
  import fisher_pkg::*;
  import message_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        op_valid,
  input  logic        op_lookup,
  input  logic [5:0]  op_requester,
  input  logic [LINE_BITS-1:0] op_line,

  input  logic [3:0]  res_valid,
  input  logic [3:0]  res_action [BANKS],
  input  logic [5:0]  res_owner [BANKS],
  input  logic        res_format [BANKS],
  input  logic [17:0] res_sharers [BANKS],
  input  logic [26:0] res_victim_tag [BANKS],
  input  logic        res_err_corrected [BANKS],
  input  logic        res_err_uncorrectable [BANKS],
  input  logic [2:0]  res_err_way [BANKS],
  input  logic        res_err_lru [BANKS],

  input  logic [TXN_BITS-1:0] alloc_index,

  output logic        result_arriving,
  output logic        result_pending,
  output logic [1:0]  result_egress_release,

  output logic        message0_valid,
  output logic [63:0] message0,
  output logic        message1_valid,
  output logic [63:0] message1,

  output logic        alloc_valid,
  output logic        alloc_recall,
  output logic        alloc_message,
  output logic        alloc_grant_m,
  output logic [LINE_BITS-1:0] alloc_line,
  output logic [5:0]  alloc_requester,
  output logic        alloc_count_one,

  output logic        ev_corrected,
  output logic        ev_uncorrectable,
  output logic [1:0]  ev_bank,
  output logic [7:0]  ev_set,
  output logic [2:0]  ev_way,
  output logic        ev_lru_error
);

  localparam int STAGES = 6;

  typedef struct packed {
    logic        lookup;
    logic [5:0]  requester;
    logic [LINE_BITS-1:0] line;
  } context_t;

  typedef struct packed {
    logic [3:0]  action;
    logic [5:0]  owner;
    logic        format;
    logic [17:0] sharers;
    logic [26:0] victim_tag;
    logic        err_corrected;
    logic        err_uncorrectable;
    logic [2:0]  err_way;
    logic        err_lru;
  } result_t;

  logic [STAGES-1:0] stage_valid;
  context_t          stage_context [STAGES];
  logic [3:0]        result_valid;
  result_t           result_register [BANKS];
  logic [BANKS-1:0]  result_select;
  logic [BANKS-1:0]  action_select;
  logic [3:0]        action;
  logic              result_present;
  logic              first_present;
  logic              second_present;

  context_t          current;
  result_t           result;
  logic              lookup_done;
  logic [1:0]        bank;
  logic [LINE_BITS-1:0] victim_line;
  direct_word_t      direct_requester;
  direct_word_t      direct_owner;
  inv_word_t         inv_word;

  // Carry each operation's context beside the bank pipeline
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic     stage_clk;
    logic     source_valid;
    context_t source_context;
    context_t stored;

    if (s == 0) begin : g_first
      assign source_valid = op_valid;
      assign source_context = '{lookup: op_lookup, requester: op_requester, line: op_line};
    end else begin : g_next
      assign source_valid = stage_valid[s-1];
      assign source_context = stage_context[s-1];
    end

    clock_gate u_stage_gate (
      .clk          (clk),
      .enable       (source_valid),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= source_context;
    end

    assign stage_context[s] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= source_valid;
      end
    end
  end

  // Register every bank output first (top result register)
  for (genvar b = 0; b < BANKS; b++) begin : g_result
    always_ff @(posedge clk) begin
      result_register[b] <= '{action: res_action[b], owner: res_owner[b], format: res_format[b],
                              sharers: res_sharers[b], victim_tag: res_victim_tag[b],
                              err_corrected: res_err_corrected[b],
                              err_uncorrectable: res_err_uncorrectable[b],
                              err_way: res_err_way[b], err_lru: res_err_lru[b]};
    end
  end

  // Decode the bank of the arriving result one stage early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_select <= '0;
      action_select <= '0;
    end else begin
      result_valid <= res_valid;
      for (int b = 0; b < BANKS; b++) begin
        result_select[b] <= stage_context[STAGES-2].line[BANK_LSB +: 2] == 2'(b);
        action_select[b] <= stage_context[STAGES-2].line[BANK_LSB +: 2] == 2'(b);
      end
    end
  end

  // Select the result of the bank that the context names
  assign current = stage_context[STAGES-1];
  assign bank = current.line[BANK_LSB +: 2];

  // Select the action on its own copy of the bank select, which feeds the longest path
  always_comb begin
    result = '0;
    action = '0;
    for (int b = 0; b < BANKS; b++) begin
      result = result | (result_register[b] & {$bits(result_t){result_select[b]}});
      action = action | (result_register[b].action & {4{action_select[b]}});
    end
  end
  assign lookup_done = stage_valid[STAGES-1] && current.lookup;

  assign result_arriving = stage_valid[STAGES-2] && stage_context[STAGES-2].lookup;
  assign result_pending = lookup_done;

  // Report errors for every bank result
  assign result_present = |(result_valid & result_select);
  assign ev_corrected = result_present && result.err_corrected;
  assign ev_uncorrectable = result_present && result.err_uncorrectable;
  assign ev_lru_error = result_present && result.err_lru;
  assign ev_bank = bank;
  assign ev_set = current.line[SET_LSB +: SET_BITS];
  assign ev_way = result.err_way;

  // Build the candidate words
  assign victim_line = {result.victim_tag, current.line[14:0]};

  assign direct_requester = '{last: 1'b0, spare: 1'b0, destination: current.requester, line: current.line,
                              requester: current.requester, txn: 5'd0, kind: MSG_RETRY};

  assign direct_owner = '{last: 1'b1, spare: 1'b0, destination: result.owner, line: current.line,
                          requester: current.requester, txn: alloc_index, kind: MSG_FWD_GETS};

  assign inv_word = '{last: 1'b1, spare: '0, drop_requester: 1'b1, drop_owner: 1'b0, owner: result.owner,
                      format: result.format, sharers: result.sharers, requester: current.requester,
                      txn: alloc_index, kind: MSG_INV};

  // Turn the bank action into messages and a transaction
  always_comb begin
    direct_word_t first_direct;
    inv_word_t    second_inv;

    first_direct = direct_requester;
    second_inv = inv_word;
    message0 = 64'(first_direct);
    message1 = 64'(second_inv);
    alloc_valid = 1'b0;
    alloc_recall = 1'b0;
    alloc_message = 1'b0;
    alloc_grant_m = 1'b0;
    alloc_line = current.line;
    alloc_count_one = 1'b0;
    result_egress_release = 2'd2;

    unique case (action_t'(action))
      ACT_GRANT_S: begin
        first_direct.kind = MSG_GRANT_S;
        message0 = 64'(first_direct);
      end
      ACT_GRANT_E: begin
        first_direct.kind = MSG_GRANT_E;
        message0 = 64'(first_direct);
      end
      ACT_GRANT_M: begin
        first_direct.kind = MSG_GRANT_M;
        message0 = 64'(first_direct);
      end
      ACT_RETRY: begin
        first_direct.kind = MSG_RETRY;
        message0 = 64'(first_direct);
      end
      ACT_PUT_ACK: begin
        first_direct.kind = MSG_PUT_ACK;
        message0 = 64'(first_direct);
      end
      ACT_FWD_GETS: begin
        first_direct = direct_owner;
        message0 = 64'(first_direct);
        alloc_valid = lookup_done;
        alloc_count_one = 1'b1;
      end
      ACT_FWD_GETX: begin
        first_direct = direct_owner;
        first_direct.kind = MSG_FWD_GETX;
        message0 = 64'(first_direct);
        alloc_valid = lookup_done;
        alloc_message = 1'b1;
        alloc_grant_m = 1'b1;
        alloc_count_one = 1'b1;
        result_egress_release = 2'd1;
      end
      ACT_FWD_GETX_INV: begin
        first_direct = direct_owner;
        first_direct.kind = MSG_FWD_GETX;
        first_direct.last = 1'b0;
        message0 = 64'(first_direct);
        second_inv.drop_owner = 1'b1;
        message1 = 64'(second_inv);
        alloc_valid = lookup_done;
        alloc_message = 1'b1;
        alloc_grant_m = 1'b1;
        alloc_count_one = 1'b1;
        result_egress_release = 2'd0;
      end
      ACT_INV_GRANT_E, ACT_INV_GRANT_M: begin
        message0 = 64'(second_inv);
        alloc_valid = lookup_done;
        alloc_message = 1'b1;
        alloc_grant_m = (action_t'(action) == ACT_INV_GRANT_M);
        result_egress_release = 2'd1;
      end
      ACT_RECALL: begin
        first_direct.kind = MSG_RETRY;
        message0 = 64'(first_direct);
        second_inv.drop_requester = 1'b0;
        message1 = 64'(second_inv);
        alloc_valid = lookup_done;
        alloc_recall = 1'b1;
        alloc_line = victim_line;
        result_egress_release = 2'd1;
      end
      default: begin
        result_egress_release = 2'd3;
      end
    endcase
  end

  assign alloc_requester = current.requester;

  // Decode the message count per bank apart from the words, because it feeds the result buffer pointers
  always_comb begin
    logic [3:0] bank_action;
    first_present = 1'b0;
    second_present = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_action = result_register[b].action;
      first_present = first_present
                   || (action_select[b] && (bank_action != 4'(ACT_NONE)) && (bank_action <= 4'(ACT_PUT_ACK)));
      second_present = second_present
                    || (action_select[b] && ((bank_action == 4'(ACT_FWD_GETX_INV)) || (bank_action == 4'(ACT_RECALL))));
    end
  end

  assign message0_valid = lookup_done && first_present;
  assign message1_valid = lookup_done && second_present;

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

  // Check that the named bank returned a result
  always @(posedge clk) begin
    if (checked && rst_n === 1'b1 && stage_valid[STAGES-1] === 1'b1 && result_valid[bank] !== 1'b1) begin
      $error("result_stage: no result from bank %0d", bank);
    end
    if (checked && rst_n === 1'b1 && stage_valid[STAGES-1] !== 1'b1 && result_valid != 4'd0) begin
      $error("result_stage: result without an operation");
    end
  end
`endif

endmodule
