// Directory bank
module dir_bank
  import fisher_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic [1:0] op_opcode,
  input  logic [5:0] op_requester,
  input  logic [7:0] op_set,
  input  logic [26:0] op_tag,
  input  logic [2:0] op_way,
  input  logic inj_arm,
  input  logic [63:0] inj_mask,
  output logic inj_taken,
  output logic res_valid,
  output logic [3:0] res_action,
  output logic [5:0] res_owner,
  output logic res_format,
  output logic [17:0] res_sharers,
  output logic [26:0] res_victim_tag,
  output logic res_err_corrected,
  output logic res_err_uncorrectable,
  output logic [2:0] res_err_way,
  output logic res_err_lru,
  output logic ready,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // Re-register reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= !rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Input register
  logic input_valid;
  logic [1:0] input_kind;
  logic [1:0] input_opcode;
  logic [CORE_BITS-1:0] input_requester;
  logic [SET_BITS-1:0] input_set;
  logic [TAG_BITS-1:0] input_tag;
  logic [2:0] input_way;
  logic inject_arm;
  logic [63:0] inject_mask;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      input_valid <= 1'b0;
      inject_arm <= 1'b0;
    end else begin
      input_valid <= op_valid;
      inject_arm <= inj_arm;
    end
  end

  always_ff @(posedge clk) begin
    input_kind <= op_kind;
    input_opcode <= op_opcode;
    input_requester <= op_requester;
    input_set <= op_set;
    input_tag <= op_tag;
    input_way <= op_way;
    inject_mask <= inj_mask;
  end

  // Reset sweep
  logic sweep_active;
  logic sweep_write;
  logic [SET_BITS-1:0] sweep_set;

  bank_sweep u_sweep (
    .clk(clk),
    .reset(reset_local),
    .active(sweep_active),
    .write(sweep_write),
    .set(sweep_set),
    .ready(ready)
  );

  // Read stage register
  // Operations are at least two cycles apart, so this stage and each later one hold an
  // operation until the next one arrives. Stage 1 uses them and stage 2 reads them again.
  logic clk_read;
  logic read_valid;
  kind_t read_kind;
  opcode_t read_opcode;
  logic [CORE_BITS-1:0] read_requester;
  logic [SET_BITS-1:0] read_set;
  logic [TAG_BITS-1:0] read_tag;
  logic [2:0] read_way;

  clock_gate u_gate_read (
    .clk(clk),
    .enable(input_valid),
    .reset_active(reset_local),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk) begin
    if (reset_local) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid;
    end
  end

  always_ff @(posedge clk_read) begin
    read_kind <= kind_t'(input_kind);
    read_opcode <= opcode_t'(input_opcode);
    read_requester <= input_requester;
    read_set <= input_set;
    read_tag <= input_tag;
    read_way <= input_way;
  end

  // SRAMs
  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_write;
  logic [WAYS-1:0][63:0] way_write_data;
  logic [WAYS-1:0][63:0] way_read_data;
  logic lru_enable;
  logic lru_write;
  logic [31:0] lru_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lru_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SET_BITS-1:0] ram_address;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    way_ram u_way_ram (
      .clk(clk),
      .rst_n(rst_n),
      .ce_in(way_enable[way]),
      .we_in(way_write[way]),
      .read_in(input_valid),
      .addr_in(ram_address),
      .wd_in(way_write_data[way]),
      .rd_out(way_read_data[way])
    );
  end

  lru_ram u_lru_ram (
    .clk(clk),
    .rst_n(rst_n),
    .ce_in(lru_enable),
    .we_in(lru_write),
    .read_in(input_valid),
    .addr_in(ram_address),
    .wd_in(lru_write_data),
    .rd_out(lru_read_data)
  );

  // Stage 1 correct and match
  logic [WAYS-1:0][63:0] way_corrected;
  // Reserved data bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t [WAYS-1:0] way_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0] way_single;
  logic [WAYS-1:0] way_double;
  logic [WAYS-1:0] way_match;
  logic [6:0] lru_bits;
  logic lru_uncorrectable;

  for (genvar way = 0; way < WAYS; way++) begin : g_correct
    bank_ecc_decode u_decode (
      .codeword(way_read_data[way]),
      .corrected(way_corrected[way]),
      .data(way_data[way]),
      .single_error(way_single[way]),
      .double_error(way_double[way])
    );

    bank_match u_match (
      .state(way_data[way].state),
      .entry_tag(way_data[way].tag),
      .uncorrectable(way_double[way]),
      .tag(read_tag),
      .match(way_match[way])
    );
  end

  bank_lru_ecc_decode u_lru_decode (
    .codeword(lru_read_data[11:0]),
    .data(lru_bits),
    .uncorrectable(lru_uncorrectable)
  );

  // Find what the update in stage 2 replaces
  // That update is written on the edge that loads stage 1, and stage 2 keeps it for one
  // more cycle, so stage 2 serves as the bypass register. Flags are replaced here and
  // the entry data in stage 2. A way written back with its correction is read here
  // before the write, so its error is not counted or written back a second time.
  logic stage2_valid;
  logic [SET_BITS-1:0] stage2_set;
  logic stage2_write;
  logic [WAYS-1:0] stage2_way;
  entry_t stage2_entry;
  logic stage2_lru_write;
  logic [6:0] stage2_lru;
  logic [WAYS-1:0] stage2_writeback;
  logic same_set;
  logic [WAYS-1:0] bypass_way;
  logic [WAYS-1:0] rewritten_way;
  logic bypass_lru;

  assign same_set = stage2_valid && stage2_set == read_set;
  assign bypass_way = same_set && stage2_write ? stage2_way : '0;
  assign rewritten_way = same_set ? stage2_writeback : '0;
  assign bypass_lru = same_set && stage2_lru_write;

  // Classify each way for the operation, from the read or the written entry
  logic [WAYS-1:0] match_next;
  logic [WAYS-1:0] free_next;
  logic [WAYS-1:0] eligible_next;
  logic [WAYS-1:0] single_next;
  logic [WAYS-1:0] double_next;
  logic [WAYS-1:0] idle_next;
  logic [WAYS-1:0] shared_next;
  logic [WAYS-1:0] exclusive_next;
  logic [WAYS-1:0] owned_next;
  logic [WAYS-1:0] others_next;
  logic [WAYS-1:0] others_forward_next;
  logic [WAYS-1:0] last_holder_next;
  logic written_idle;
  logic written_shared;
  logic written_exclusive;
  logic written_owned;
  logic written_others;
  logic written_others_forward;
  logic written_last_holder;
  logic written_match;

  bank_classify u_classify_written (
    .state(stage2_entry.state),
    .busy(stage2_entry.busy),
    .owner(stage2_entry.owner),
    .format(stage2_entry.format),
    .sharers(stage2_entry.sharers),
    .requester(read_requester),
    .idle(written_idle),
    .shared(written_shared),
    .exclusive(written_exclusive),
    .owned_by_requester(written_owned),
    .others(written_others),
    .others_forward(written_others_forward),
    .last_holder(written_last_holder)
  );

  assign written_match = stage2_entry.state != ST_I && stage2_entry.tag == read_tag;

  for (genvar way = 0; way < WAYS; way++) begin : g_flags
    logic read_idle;
    logic read_shared;
    logic read_exclusive;
    logic read_owned;
    logic read_others;
    logic read_others_forward;
    logic read_last_holder;
    logic bypass;

    bank_classify u_classify (
      .state(way_data[way].state),
      .busy(way_data[way].busy),
      .owner(way_data[way].owner),
      .format(way_data[way].format),
      .sharers(way_data[way].sharers),
      .requester(read_requester),
      .idle(read_idle),
      .shared(read_shared),
      .exclusive(read_exclusive),
      .owned_by_requester(read_owned),
      .others(read_others),
      .others_forward(read_others_forward),
      .last_holder(read_last_holder)
    );

    assign bypass = bypass_way[way];
    assign match_next[way] = bypass ? written_match : way_match[way];
    assign free_next[way] = bypass ? stage2_entry.state == ST_I : way_data[way].state == ST_I && !way_double[way];
    assign eligible_next[way] = bypass ? written_idle : read_idle && !way_double[way];
    assign single_next[way] = way_single[way] && !bypass && !rewritten_way[way];
    assign double_next[way] = way_double[way] && !bypass;
    assign idle_next[way] = bypass ? written_idle : read_idle;
    assign shared_next[way] = bypass ? written_shared : read_shared;
    assign exclusive_next[way] = bypass ? written_exclusive : read_exclusive;
    assign owned_next[way] = bypass ? written_owned : read_owned;
    assign others_next[way] = bypass ? written_others : read_others;
    assign others_forward_next[way] = bypass ? written_others_forward : read_others_forward;
    assign last_holder_next[way] = bypass ? written_last_holder : read_last_holder;
  end

  // Choose the recall victim
  logic [6:0] lru_next;
  logic [WAYS-1:0] victim_next;

  assign lru_next = bypass_lru ? stage2_lru : lru_bits;

  bank_victim #(
    .WAYS(WAYS)
  ) u_victim (
    .bits(lru_next),
    .eligible(eligible_next),
    .victim_way(victim_next)
  );

  // Stage 1 register
  logic clk_stage1;
  logic stage1_valid;
  logic [WAYS-1:0][63:0] stage1_codeword;
  logic [WAYS-1:0] stage1_match;
  logic [WAYS-1:0] stage1_free;
  logic [WAYS-1:0] stage1_eligible;
  logic [WAYS-1:0] stage1_single;
  logic [WAYS-1:0] stage1_double;
  logic [6:0] stage1_lru;
  logic [WAYS-1:0] stage1_victim;
  logic stage1_lru_error;
  logic [WAYS-1:0] stage1_bypass_way;
  logic [WAYS-1:0] stage1_busy;
  logic [WAYS-1:0] stage1_shared;
  logic [WAYS-1:0] stage1_exclusive;
  logic [WAYS-1:0] stage1_owned;
  logic [WAYS-1:0] stage1_others;
  logic [WAYS-1:0] stage1_others_forward;
  logic [WAYS-1:0] stage1_last_holder;

  clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(read_valid),
    .reset_active(reset_local),
    .test_enable(scan_en),
    .gated_clk(clk_stage1)
  );

  always_ff @(posedge clk) begin
    if (reset_local) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_stage1) begin
    stage1_codeword <= way_corrected;
    stage1_match <= match_next;
    stage1_free <= free_next;
    stage1_eligible <= eligible_next;
    stage1_single <= single_next;
    stage1_double <= double_next;
    stage1_lru <= lru_next;
    stage1_victim <= victim_next;
    stage1_lru_error <= lru_uncorrectable && !bypass_lru;
    stage1_bypass_way <= bypass_way;
    stage1_busy <= ~idle_next;
    stage1_shared <= shared_next;
    stage1_exclusive <= exclusive_next;
    stage1_owned <= owned_next;
    stage1_others <= others_next;
    stage1_others_forward <= others_forward_next;
    stage1_last_holder <= last_holder_next;
  end

  // Stage 2 unpack the stored entries
  entry_t [WAYS-1:0] entries;

  for (genvar way = 0; way < WAYS; way++) begin : g_unpack
    bank_ecc_unpack u_unpack (
      .codeword(stage1_codeword[way]),
      .data(entries[way])
    );
  end

  // Stage 2 decide the update
  logic [6:0] lru_touched;
  logic update_write;
  logic [WAYS-1:0] select_way;
  logic [2:0] select_index;
  entry_t new_entry;
  logic lru_touch;
  action_t action;
  logic [CORE_BITS-1:0] old_owner;
  logic old_format;
  logic [SHARER_BITS-1:0] old_sharers;

  bank_plru_update u_plru_update (
    .bits(stage1_lru),
    .access_way(select_index),
    .bits_next(lru_touched)
  );

  bank_update #(
    .WAYS(WAYS)
  ) u_update (
    .kind(read_kind),
    .opcode(read_opcode),
    .requester(read_requester),
    .tag(read_tag),
    .maintenance_way(read_way),
    .entries(entries),
    .bypass_way(stage1_bypass_way),
    .bypass_entry(stage2_entry),
    .match(stage1_match),
    .free(stage1_free),
    .eligible(stage1_eligible),
    .uncorrectable(stage1_double),
    .way_busy(stage1_busy),
    .way_shared(stage1_shared),
    .way_exclusive(stage1_exclusive),
    .way_owned_by_requester(stage1_owned),
    .way_others(stage1_others),
    .way_others_forward(stage1_others_forward),
    .way_last_holder(stage1_last_holder),
    .victim_way(stage1_victim),
    .write(update_write),
    .select_way(select_way),
    .select_index(select_index),
    .new_entry(new_entry),
    .lru_touch(lru_touch),
    .action(action),
    .old_owner(old_owner),
    .old_format(old_format),
    .old_sharers(old_sharers)
  );

  // Stage 2 summarize errors for lookups
  logic lookup;
  logic [2:0] error_way;

  assign lookup = read_kind == KIND_LOOKUP;

  always_comb begin
    error_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (stage1_double[way]) begin
        error_way = 3'(way);
      end
    end
  end

  // Stage 2 register
  // Corrected ways go back only with a lookup that writes, and never the way it updates.
  logic clk_stage2;
  logic stage2_lookup;
  action_t stage2_action;
  logic [CORE_BITS-1:0] stage2_owner;
  logic stage2_format;
  logic [SHARER_BITS-1:0] stage2_sharers;
  logic stage2_error_corrected;
  logic stage2_error_uncorrectable;
  logic [2:0] stage2_error_way;
  logic stage2_error_lru;

  clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(stage1_valid),
    .reset_active(reset_local),
    .test_enable(scan_en),
    .gated_clk(clk_stage2)
  );

  always_ff @(posedge clk) begin
    if (reset_local) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk_stage2) begin
    stage2_set <= read_set;
    stage2_lookup <= lookup;
    stage2_write <= update_write;
    stage2_way <= select_way;
    stage2_entry <= new_entry;
    stage2_lru_write <= lookup && update_write;
    stage2_lru <= lru_touch ? lru_touched : stage1_lru;
    stage2_writeback <= lookup && update_write ? stage1_single & ~select_way : '0;
    stage2_action <= action;
    stage2_owner <= old_owner;
    stage2_format <= old_format;
    stage2_sharers <= old_sharers;
    stage2_error_corrected <= lookup && |stage1_single;
    stage2_error_uncorrectable <= lookup && |stage1_double;
    stage2_error_way <= lookup ? error_way : 3'd0;
    stage2_error_lru <= lookup && stage1_lru_error;
  end

  // Write stage encode and inject
  logic [63:0] update_codeword;
  logic [11:0] lru_codeword;
  logic inject;
  logic inject_done;
  logic [63:0] write_codeword;

  bank_ecc_encode u_encode (
    .data(stage2_entry),
    .codeword(update_codeword)
  );

  bank_lru_ecc_encode u_lru_encode (
    .data(stage2_lru),
    .codeword(lru_codeword)
  );

  assign inject = stage2_valid && stage2_lookup && stage2_write && inject_arm && !inject_done;
  assign write_codeword = inject ? update_codeword ^ inject_mask : update_codeword;

  // Hold off further injection until the arm falls
  always_ff @(posedge clk) begin
    if (reset_local) begin
      inject_done <= 1'b0;
      inj_taken <= 1'b0;
    end else begin
      inject_done <= inject_arm && (inject_done || inject);
      inj_taken <= inject;
    end
  end

  // Write stage drive the SRAMs
  // The sweep writes zeros, which is the invalid entry with correct check bits.
  logic update_active;
  logic ram_write;

  assign update_active = stage2_valid && stage2_write;
  assign ram_write = sweep_write || update_active;
  assign ram_address = !ram_write ? input_set : (sweep_active ? sweep_set : stage2_set);

  // Corrected ways are written back from stage 1, which holds them until the next
  // operation reaches it, two or more cycles after this edge.
  for (genvar way = 0; way < WAYS; way++) begin : g_write
    assign way_write[way] = sweep_write || (update_active && (stage2_way[way] || stage2_writeback[way]));
    assign way_enable[way] = input_valid || way_write[way];
    assign way_write_data[way] = sweep_active ? 64'd0 : (stage2_way[way] ? write_codeword : stage1_codeword[way]);
  end

  assign lru_write = sweep_write || (stage2_valid && stage2_lru_write);
  assign lru_enable = input_valid || lru_write;
  assign lru_write_data = sweep_active ? 32'd0 : {20'd0, lru_codeword};

  // Result register
  always_ff @(posedge clk) begin
    if (reset_local) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_action <= stage2_valid ? stage2_action : ACT_NONE;
    res_owner <= stage2_valid ? stage2_owner : '0;
    res_format <= stage2_valid && stage2_format;
    res_sharers <= stage2_valid ? stage2_sharers : '0;
    res_victim_tag <= stage2_valid && stage2_action == ACT_RECALL ? stage2_entry.tag : '0;
    res_err_corrected <= stage2_valid && stage2_error_corrected;
    res_err_uncorrectable <= stage2_valid && stage2_error_uncorrectable;
    res_err_way <= stage2_valid ? stage2_error_way : '0;
    res_err_lru <= stage2_valid && stage2_error_lru;
  end

  // Check the issue rule and unique tags
  // The checks start after reset has been low at the port for four cycles, because state
  // before it is arbitrary and a synchronizer can glitch low from a random start.
`ifndef SYNTHESIS
  logic [1:0] reset_cycles;
  logic checking;

  initial begin
    reset_cycles = 2'd0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset_local || !rst_n || !checking) op_valid |-> ready)
    else $error("dir_bank: operation before ready");
  assert property (@(posedge clk) disable iff (reset_local || !rst_n || !checking) input_valid |-> !$past(input_valid))
    else $error("dir_bank: operations one cycle apart");
  assert property (@(posedge clk) disable iff (reset_local || !rst_n || !checking) input_valid && $past(input_valid, 3) |-> $past(input_valid, 2))
    else $error("dir_bank: operations three cycles apart");
  assert property (@(posedge clk) disable iff (reset_local || !rst_n || !checking) stage1_valid |-> $onehot0(stage1_match))
    else $error("dir_bank: tag matches in two ways");
`endif

endmodule
