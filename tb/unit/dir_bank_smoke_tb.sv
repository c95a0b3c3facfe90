// Directory bank smoke test
module dir_bank_smoke_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import fisher_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [1:0] op_kind = '0;
  logic [1:0] op_opcode = '0;
  logic [5:0] op_requester = '0;
  logic [7:0] op_set = '0;
  logic [26:0] op_tag = '0;
  logic [2:0] op_way = '0;
  logic inj_arm = 1'b0;
  logic [63:0] inj_mask = '0;
  logic inj_taken;
  logic res_valid;
  logic [3:0] res_action;
  logic [5:0] res_owner;
  logic res_format;
  logic [17:0] res_sharers;
  logic [26:0] res_victim_tag;
  logic res_err_corrected;
  logic res_err_uncorrectable;
  logic [2:0] res_err_way;
  logic res_err_lru;
  logic ready;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  always #625 clk = !clk;

  dir_bank u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_opcode(op_opcode),
    .op_requester(op_requester),
    .op_set(op_set),
    .op_tag(op_tag),
    .op_way(op_way),
    .inj_arm(inj_arm),
    .inj_mask(inj_mask),
    .inj_taken(inj_taken),
    .res_valid(res_valid),
    .res_action(res_action),
    .res_owner(res_owner),
    .res_format(res_format),
    .res_sharers(res_sharers),
    .res_victim_tag(res_victim_tag),
    .res_err_corrected(res_err_corrected),
    .res_err_uncorrectable(res_err_uncorrectable),
    .res_err_way(res_err_way),
    .res_err_lru(res_err_lru),
    .ready(ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected results
  typedef struct {
    string name;
    action_t action;
    logic check_owner;
    logic [5:0] owner;
    logic check_sharers;
    logic format;
    logic [17:0] sharers;
    logic [26:0] victim_tag;
    logic corrected;
    logic uncorrectable;
    logic [2:0] error_way;
    logic lru_error;
  } outcome_t;

  outcome_t expected[$];
  int issue_cycles[$];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int taken_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input string what, input logic condition);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic outcome_t outcome(input string name, input action_t action);
    outcome_t result;
    result.name = name;
    result.action = action;
    result.check_owner = 1'b0;
    result.owner = '0;
    result.check_sharers = 1'b0;
    result.format = 1'b0;
    result.sharers = '0;
    result.victim_tag = '0;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    result.error_way = '0;
    result.lru_error = 1'b0;
    return result;
  endfunction

  // Compare each result with the oldest expectation
  // Skip the outputs during reset, because they settle only on the second edge.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && op_valid === 1'b1) begin
      issue_cycles.push_back(cycle);
    end
    if (rst_n === 1'b1 && inj_taken === 1'b1) begin
      taken_count++;
    end
    if (rst_n === 1'b1 && res_valid === 1'b1) begin
      outcome_t want;
      int issued;
      if (expected.size() == 0 || issue_cycles.size() == 0) begin
        check("result without an operation", 1'b0);
      end else begin
        want = expected.pop_front();
        issued = issue_cycles.pop_front();
        $display("cycle %0d: %s -> action %0d owner %0d format %0d sharers %h victim %h errors %b%b%0d%b",
          cycle, want.name, res_action, res_owner, res_format, res_sharers, res_victim_tag,
          res_err_corrected, res_err_uncorrectable, res_err_way, res_err_lru);
        check($sformatf("%s latency %0d", want.name, cycle - issued), cycle - issued == 5);
        check($sformatf("%s action %0d, expected %0d", want.name, res_action, want.action), res_action == want.action);
        if (want.check_owner) begin
          check($sformatf("%s owner %0d, expected %0d", want.name, res_owner, want.owner), res_owner == want.owner);
        end
        if (want.check_sharers) begin
          check($sformatf("%s format %0d sharers %h, expected %0d %h", want.name, res_format, res_sharers, want.format, want.sharers),
            res_format == want.format && res_sharers == want.sharers);
        end
        if (want.action == ACT_RECALL) begin
          check($sformatf("%s victim %h, expected %h", want.name, res_victim_tag, want.victim_tag), res_victim_tag == want.victim_tag);
        end
        check($sformatf("%s corrected flag", want.name), res_err_corrected == want.corrected);
        check($sformatf("%s uncorrectable flag", want.name), res_err_uncorrectable == want.uncorrectable);
        if (want.uncorrectable) begin
          check($sformatf("%s error way %0d", want.name, res_err_way), res_err_way == want.error_way);
        end
        check($sformatf("%s LRU error flag", want.name), res_err_lru == want.lru_error);
      end
    end
  end

  // Drive one operation for one cycle
  task automatic issue(input kind_t kind, input opcode_t opcode, input int requester, input int set,
                       input logic [26:0] tag, input int way, input outcome_t want);
    op_valid <= 1'b1;
    op_kind <= kind;
    op_opcode <= opcode;
    op_requester <= 6'(requester);
    op_set <= 8'(set);
    op_tag <= tag;
    op_way <= 3'(way);
    expected.push_back(want);
    @(posedge clk);
    op_valid <= 1'b0;
  endtask

  task automatic request(input opcode_t opcode, input int requester, input int set, input logic [26:0] tag,
                         input outcome_t want);
    issue(KIND_LOOKUP, opcode, requester, set, tag, 0, want);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    idle(8);
  endtask

  function automatic outcome_t with_owner(input outcome_t base, input int owner);
    outcome_t result = base;
    result.check_owner = 1'b1;
    result.owner = 6'(owner);
    return result;
  endfunction

  function automatic outcome_t with_sharers(input outcome_t base, input logic format, input logic [17:0] sharers);
    outcome_t result = base;
    result.check_sharers = 1'b1;
    result.format = format;
    result.sharers = sharers;
    return result;
  endfunction

  function automatic outcome_t with_victim(input outcome_t base, input logic [26:0] tag, input logic [17:0] sharers);
    outcome_t result = with_sharers(base, 1'b0, sharers);
    result.victim_tag = tag;
    return result;
  endfunction

  function automatic outcome_t with_errors(input outcome_t base, input logic corrected, input logic uncorrectable,
                                           input int way, input logic lru_error);
    outcome_t result = base;
    result.corrected = corrected;
    result.uncorrectable = uncorrectable;
    result.error_way = 3'(way);
    result.lru_error = lru_error;
    return result;
  endfunction

  // Holder sharer field for one core in exact format
  function automatic logic [17:0] exact(input int core);
    return {2'(core / 16), 16'd1 << (core % 16)};
  endfunction

  // Encode entries for preloading the ways
  entry_t preload_entry;
  logic [63:0] preload_codeword;

  bank_ecc_encode u_encode (
    .data(preload_entry),
    .codeword(preload_codeword)
  );

  // Decode and the pseudo-LRU code, for the code checks
  logic [63:0] decode_input;
  logic [63:0] decode_corrected;
  logic [56:0] decode_data;
  logic decode_single;
  logic decode_double;
  logic [6:0] lru_data;
  logic [11:0] lru_codeword;
  logic [11:0] lru_decode_input;
  logic [6:0] lru_decoded;
  logic lru_uncorrectable;

  bank_ecc_decode u_decode (
    .codeword(decode_input),
    .corrected(decode_corrected),
    .data(decode_data),
    .single_error(decode_single),
    .double_error(decode_double)
  );

  bank_lru_ecc_encode u_lru_encode (
    .data(lru_data),
    .codeword(lru_codeword)
  );

  bank_lru_ecc_decode u_lru_decode (
    .codeword(lru_decode_input),
    .data(lru_decoded),
    .uncorrectable(lru_uncorrectable)
  );

  // Build a codeword as the specification defines it
  function automatic logic [63:0] reference_codeword(input logic [56:0] data, input int width);
    logic [63:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < width; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int check = 0; (1 << check) < width; check++) begin
      for (int position = 1; position < width; position++) begin
        if (((position >> check) & 1) == 1 && position != (1 << check)) begin
          word[1 << check] = word[1 << check] ^ word[position];
        end
      end
    end
    for (int position = 1; position < width; position++) begin
      word[0] = word[0] ^ word[position];
    end
    return word;
  endfunction

  int ready_cycle = 0;
  int release_cycle = 0;

  // Note the edge at which ready first rises
  always @(posedge clk) begin
    if (rst_n === 1'b1 && ready === 1'b1 && ready_cycle == 0) begin
      ready_cycle <= cycle;
    end
  end

  initial begin
    $display("smoke: reset");
    idle(10);
    rst_n <= 1'b1;
    @(posedge clk);
    release_cycle = cycle;

    // Operation before ready, to see the check fire
    if ($test$plusargs("early_op")) begin
      $display("smoke: operation before ready");
      request(OP_GETS, 1, 2, 27'h1, outcome("early", ACT_GRANT_E));
    end

    // Check both codes against their definition while the sweep runs
    $display("smoke: entry and pseudo-LRU codes");
    for (int position = 0; position < 64; position++) begin
      logic [63:0] clean;
      preload_entry = entry_t'({$urandom, $urandom});
      @(negedge clk);
      clean = reference_codeword(preload_entry, 64);
      check($sformatf("entry code, data %h", preload_entry), preload_codeword == clean);
      decode_input = clean ^ (64'd1 << position);
      @(negedge clk);
      check($sformatf("single flip at %0d corrected", position),
        decode_corrected == clean && decode_data == preload_entry && decode_single && !decode_double);
      decode_input = clean ^ (64'd1 << position) ^ (64'd1 << ((position + 1 + position % 13) % 64));
      @(negedge clk);
      check($sformatf("double flip at %0d detected", position), !decode_single && decode_double);
    end
    for (int value = 0; value < 128; value++) begin
      logic [11:0] clean;
      lru_data = 7'(value);
      @(negedge clk);
      clean = 12'(reference_codeword(57'(value), 12));
      check($sformatf("pseudo-LRU code, data %h", value), lru_codeword == clean);
      lru_decode_input = clean ^ (12'd1 << (value % 12));
      @(negedge clk);
      check($sformatf("pseudo-LRU single flip at %0d", value % 12), lru_decoded == 7'(value) && !lru_uncorrectable);
      lru_decode_input = clean ^ (12'd1 << (value % 12)) ^ (12'd1 << ((value + 5) % 12));
      @(negedge clk);
      check($sformatf("pseudo-LRU double flip at %0d read as zeros", value % 12), lru_decoded == 7'd0 && lru_uncorrectable);
      lru_decode_input = clean ^ 12'h001 ^ (12'd1 << 8) ^ (12'd1 << (4 + value % 4));
      @(negedge clk);
      check($sformatf("pseudo-LRU syndrome %0d outside the word", 12 + value % 4), lru_decoded == 7'd0 && lru_uncorrectable);
    end

    // Sweep then ready
    // Return to the rising edge first, because operations are driven from it.
    $display("smoke: sweep");
    @(posedge clk);
    while (ready !== 1'b1 && cycle - release_cycle < 700) begin
      @(posedge clk);
    end
    check($sformatf("ready after %0d cycles", ready_cycle - release_cycle),
      ready_cycle - release_cycle >= 516 && ready_cycle - release_cycle <= 520);
    check("outputs known after reset",
      !$isunknown({res_valid, res_action, res_owner, res_format, res_sharers, res_victim_tag, res_err_corrected,
                   res_err_uncorrectable, res_err_way, res_err_lru, ready, inj_taken, scan_out}));

    // Bad issue gap, to see the assertions fire
    if ($test$plusargs("bad_gap")) begin
      $display("smoke: bad gap between operations");
      request(OP_GETS, 1, 2, 27'h1, outcome("gap three first", ACT_GRANT_E));
      idle(2);
      request(OP_GETS, 2, 2, 27'h2, outcome("gap three second", ACT_GRANT_E));
      drain();
    end

    // Operations in consecutive cycles, to see the check fire
    if ($test$plusargs("back_to_back")) begin
      $display("smoke: operations in consecutive cycles");
      request(OP_GETS, 1, 2, 27'h1, outcome("back to back first", ACT_GRANT_E));
      request(OP_GETS, 2, 2, 27'h2, outcome("back to back second", ACT_GRANT_E));
      drain();
    end

    // One tag in two ways, to see the check fire
    if ($test$plusargs("duplicate_tag")) begin
      $display("smoke: one tag in two ways");
      preload_entry = '0;
      preload_entry.tag = 27'h123;
      preload_entry.state = ST_EM;
      preload_entry.owner = 6'd1;
      preload_entry.sharers = exact(1);
      @(posedge clk);
      u_dut.g_way[0].u_way_ram.u_macro.memory[60] = preload_codeword;
      u_dut.g_way[1].u_way_ram.u_macro.memory[60] = preload_codeword;
      request(OP_GETS, 2, 60, 27'h123, outcome("duplicate tag", ACT_FWD_GETS));
      drain();
    end

    // Grant, forward and busy
    $display("smoke: grant, forward, busy, unblock");
    request(OP_GETS, 5, 3, 27'h111, outcome("GetS miss", ACT_GRANT_E));
    idle(5);
    request(OP_GETS, 9, 3, 27'h111, with_sharers(with_owner(outcome("GetS on EM", ACT_FWD_GETS), 5), 1'b0, exact(5)));
    idle(5);
    request(OP_GETS, 12, 3, 27'h111, outcome("GetS on busy line", ACT_RETRY));
    idle(5);
    issue(KIND_UNBLOCK, OP_GETS, 0, 3, 27'h111, 0, outcome("unblock", ACT_NONE));
    idle(5);
    request(OP_PUTM, 5, 3, 27'h111, outcome("PutM from O owner", ACT_PUT_ACK));
    idle(5);
    request(OP_GETS, 12, 3, 27'h111, with_sharers(outcome("GetS on S", ACT_GRANT_S), 1'b0, exact(9)));
    idle(5);
    request(OP_GETS, 40, 3, 27'h111, with_sharers(outcome("GetS from another quadrant", ACT_GRANT_S), 1'b0, exact(9) | exact(12)));
    idle(5);
    request(OP_GETX, 9, 3, 27'h111, with_sharers(outcome("GetX on cluster S", ACT_INV_GRANT_M), 1'b1, 18'h0040c));
    idle(5);
    issue(KIND_UNBLOCK, OP_GETS, 0, 3, 27'h111, 0, outcome("unblock", ACT_NONE));
    idle(5);
    request(OP_GETS, 9, 3, 27'h111, with_sharers(outcome("GetS by owner under a cluster bit", ACT_INV_GRANT_E), 1'b1, 18'h00004));
    drain();

    // Same set at a gap of two
    $display("smoke: bypass");
    request(OP_GETS, 1, 7, 27'h222, outcome("GetS miss", ACT_GRANT_E));
    idle(1);
    request(OP_GETX, 2, 7, 27'h222, with_owner(outcome("GetX through bypass", ACT_FWD_GETX), 1));
    idle(1);
    request(OP_GETS, 3, 7, 27'h333, outcome("GetS miss beside busy way", ACT_GRANT_E));
    idle(1);
    request(OP_GETS, 4, 7, 27'h222, outcome("GetS on busy line", ACT_RETRY));
    idle(1);
    request(OP_GETS, 6, 7, 27'h333, with_owner(outcome("GetS on allocated line", ACT_FWD_GETS), 3));
    drain();

    // Fill a set, then recall
    $display("smoke: recall");
    for (int way = 0; way < 8; way++) begin
      request(OP_GETS, way, 9, 27'h900 + 27'(way), outcome($sformatf("fill way %0d", way), ACT_GRANT_E));
      idle(1);
    end
    request(OP_GETS, 0, 9, 27'h900, outcome("touch way 0", ACT_GRANT_E));
    idle(1);
    request(OP_GETS, 33, 9, 27'h9aa, with_victim(outcome("recall pseudo-LRU way", ACT_RECALL), 27'h904, exact(4)));
    idle(1);
    request(OP_GETS, 34, 9, 27'h9bb, with_victim(outcome("recall lowest way beside busy victim", ACT_RECALL), 27'h900, exact(0)));
    idle(5);
    request(OP_GETS, 4, 9, 27'h904, outcome("GetS on recalled line", ACT_RETRY));
    idle(5);
    issue(KIND_UNBLOCK_RECALL, OP_GETS, 0, 9, 27'h904, 0, outcome("unblock recall", ACT_NONE));
    idle(5);
    request(OP_GETS, 33, 9, 27'h9aa, outcome("GetS after recall", ACT_GRANT_E));
    drain();

    // Write-backs from owners
    $display("smoke: PutM");
    request(OP_GETX, 20, 11, 27'h444, outcome("GetX miss", ACT_GRANT_M));
    idle(5);
    request(OP_PUTM, 21, 11, 27'h444, outcome("PutM from non-owner", ACT_PUT_ACK));
    idle(5);
    request(OP_PUTM, 20, 11, 27'h444, outcome("PutM from owner", ACT_PUT_ACK));
    idle(5);
    request(OP_PUTM, 20, 11, 27'h444, outcome("PutM miss", ACT_PUT_ACK));
    idle(5);
    request(OP_GETS, 22, 11, 27'h444, outcome("GetS after PutM", ACT_GRANT_E));
    drain();

    // Double-bit error
    $display("smoke: uncorrectable way");
    inj_mask <= 64'h3 << 40;
    inj_arm <= 1'b1;
    idle(2);
    request(OP_GETS, 1, 30, 27'h555, outcome("GetS miss with injection", ACT_GRANT_E));
    idle(1);
    request(OP_PUTM, 2, 30, 27'h555, outcome("PutM through bypass", ACT_PUT_ACK));
    idle(4);
    inj_arm <= 1'b0;
    check("one injection taken", taken_count == 1);
    request(OP_GETS, 3, 30, 27'h666, with_errors(outcome("GetS miss in set with bad way", ACT_RETRY), 1'b0, 1'b1, 0, 1'b0));
    idle(5);
    request(OP_PUTM, 4, 30, 27'h777, with_errors(outcome("PutM miss in set with bad way", ACT_PUT_ACK), 1'b0, 1'b1, 0, 1'b0));
    idle(5);
    request(OP_GETS, 1, 30, 27'h555, with_errors(outcome("GetS on line in bad way", ACT_RETRY), 1'b0, 1'b1, 0, 1'b0));
    idle(5);
    issue(KIND_MAINTENANCE, OP_GETS, 0, 30, 27'h0, 0, outcome("maintenance", ACT_NONE));
    idle(5);
    request(OP_GETS, 3, 30, 27'h666, outcome("GetS after maintenance", ACT_GRANT_E));
    drain();

    // Single-bit error and its write-back
    $display("smoke: corrected way");
    request(OP_GETS, 8, 40, 27'h888, outcome("GetS miss", ACT_GRANT_E));
    idle(5);
    inj_mask <= 64'h1 << 20;
    inj_arm <= 1'b1;
    idle(2);
    request(OP_GETS, 9, 40, 27'h889, outcome("GetS miss with injection", ACT_GRANT_E));
    idle(5);
    request(OP_GETS, 12, 41, 27'h890, outcome("GetS miss while still armed", ACT_GRANT_E));
    idle(6);
    inj_arm <= 1'b0;
    check("two injections taken", taken_count == 2);
    request(OP_PUTM, 10, 40, 27'h88a, with_errors(outcome("PutM miss sees corrected way", ACT_PUT_ACK), 1'b1, 1'b0, 0, 1'b0));
    idle(5);
    request(OP_GETS, 10, 40, 27'h88a, with_errors(outcome("GetS miss writes corrected way back", ACT_GRANT_E), 1'b1, 1'b0, 0, 1'b0));
    idle(1);
    request(OP_PUTM, 10, 40, 27'h88b, outcome("PutM miss through write-back bypass", ACT_PUT_ACK));
    idle(5);
    request(OP_PUTM, 10, 40, 27'h88b, outcome("PutM miss after write-back", ACT_PUT_ACK));
    idle(5);
    request(OP_GETS, 11, 40, 27'h889, with_owner(outcome("GetS on corrected line", ACT_FWD_GETS), 9));
    idle(5);
    request(OP_GETS, 13, 41, 27'h890, with_owner(outcome("GetS on line written while armed", ACT_FWD_GETS), 12));
    drain();

    // Conversion from another quadrant
    $display("smoke: conversion");
    request(OP_GETS, 33, 13, 27'hccc, outcome("GetS miss", ACT_GRANT_E));
    idle(5);
    request(OP_GETS, 40, 13, 27'hccc, with_owner(outcome("GetS on EM", ACT_FWD_GETS), 33));
    idle(5);
    issue(KIND_UNBLOCK, OP_GETS, 0, 13, 27'hccc, 0, outcome("unblock", ACT_NONE));
    idle(5);
    request(OP_GETS, 5, 13, 27'hccc, with_owner(outcome("GetS from quadrant 0 on O", ACT_FWD_GETS), 33));
    idle(5);
    issue(KIND_UNBLOCK, OP_GETS, 0, 13, 27'hccc, 0, outcome("unblock", ACT_NONE));
    idle(5);
    request(OP_GETX, 33, 13, 27'hccc, with_sharers(outcome("GetX by owner on cluster O", ACT_INV_GRANT_M), 1'b1, 18'h00502));
    drain();

    // Uncorrectable pseudo-LRU word
    $display("smoke: LRU error");
    u_dut.u_lru_ram.u_macro.memory[50] = 32'h0000_0006;
    request(OP_PUTM, 1, 50, 27'haaa, with_errors(outcome("PutM miss reads bad LRU word", ACT_PUT_ACK), 1'b0, 1'b0, 0, 1'b1));
    idle(5);
    request(OP_GETS, 1, 50, 27'haaa, with_errors(outcome("GetS miss rewrites LRU word", ACT_GRANT_E), 1'b0, 1'b0, 0, 1'b1));
    idle(5);
    request(OP_PUTM, 2, 50, 27'haab, outcome("PutM miss after LRU rewrite", ACT_PUT_ACK));
    drain();
    for (int way = 0; way < 8; way++) begin
      request(OP_GETS, way, 52, 27'hb00 + 27'(way), outcome($sformatf("fill way %0d", way), ACT_GRANT_E));
      idle(1);
    end
    drain();
    u_dut.u_lru_ram.u_macro.memory[52] = 32'h0000_0028;
    request(OP_GETS, 9, 52, 27'hbff, with_errors(with_victim(outcome("recall with bad LRU word read as zeros", ACT_RECALL),
      27'hb00, exact(0)), 1'b0, 1'b0, 0, 1'b1));
    drain();

    check("every expected result arrived", expected.size() == 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke: failed");
    end
    $finish;
  end

endmodule
