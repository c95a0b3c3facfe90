// Slice top smoke test
module top_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import fisher_pkg::*;

  localparam int CLK_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam int READY_TIMEOUT = 3000;
  localparam int MESSAGE_TIMEOUT = 200;
  localparam int MESH_CREDITS = 16;
  localparam int EXPECTED_LATENCY = 9;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic req_credit;
  logic ack_valid = 1'b0;
  logic [15:0] ack_data = '0;
  logic ack_credit;
  logic egr_valid;
  logic [63:0] egr_message;
  logic [63:0] egr_mask;
  logic egr_credit = 1'b0;
  logic [287:0] pt_w2e_in = '0;
  logic [287:0] pt_w2e_out;
  logic [287:0] pt_e2w_in = '0;
  logic [287:0] pt_e2w_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic err_irq;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  int cycle = 0;
  int request_credits = 0;
  int ack_credits = 0;
  int first_request_credit = -1;
  int failures = 0;
  int checks = 0;

  typedef struct {
    int          cycle;
    logic [2:0]  kind;
    logic [4:0]  txn;
    logic [5:0]  requester;
    logic [41:0] line;
    logic [63:0] mask;
  } seen_t;

  seen_t seen [$];

  fisher_dir dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // Count cycles, and credits once the reset is released
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && req_credit === 1'b1) begin
      request_credits <= request_credits + 1;
      if (first_request_credit < 0) begin
        first_request_credit <= cycle;
      end
    end
    if (rst_n === 1'b1 && ack_credit === 1'b1) begin
      ack_credits <= ack_credits + 1;
    end
  end

  // Collect messages and return each egress credit a few cycles later
  always @(negedge clk) begin
    if (rst_n === 1'b1 && egr_valid === 1'b1) begin
      seen.push_back('{cycle: cycle, kind: egr_message[2:0], txn: egr_message[7:3],
                       requester: egr_message[13:8], line: egr_message[55:14], mask: egr_mask});
    end else if (rst_n === 1'b1 && (egr_message !== '0 || egr_mask !== '0)) begin
      $display("FAIL egress outputs not zero while idle at cycle %0d", cycle);
      failures++;
    end
  end

  // Check that no control output is unknown once both resets are released
  always @(negedge clk) begin
    if (rst_n === 1'b1 && presetn === 1'b1
        && $isunknown({req_credit, ack_credit, egr_valid, apb_pready, apb_pslverr, err_irq})) begin
      $display("FAIL control output unknown at cycle %0d", cycle);
      failures++;
    end
  end

  int credits_owed = 0;
  logic hold_credits = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && egr_valid === 1'b1) begin
      credits_owed++;
    end
    if (!hold_credits && credits_owed > 0) begin
      egr_credit <= 1'b1;
      credits_owed--;
    end else begin
      egr_credit <= 1'b0;
    end
  end

  // Build a line address from its fields
  function automatic logic [41:0] line_of(input logic [26:0] tag, input logic [7:0] set,
                                          input logic [1:0] bank, input logic [4:0] slice);
    return {tag, set, bank, slice};
  endfunction

  // Send one request and return the cycle of acceptance
  task automatic send_request(input logic [1:0] opcode, input logic [5:0] requester, input logic [41:0] line,
                              output int accepted);
    accepted = -1;
    while (request_credits == 0 && rst_n) @(negedge clk);
    if (!rst_n) begin
      return;
    end
    request_credits--;
    req_valid = 1'b1;
    req_data = {14'd0, line, requester, opcode};
    @(negedge clk);
    accepted = cycle;
    req_valid = 1'b0;
    req_data = '0;
  endtask

  // Send one acknowledgment
  task automatic send_ack(input logic [4:0] txn, input logic [5:0] core);
    while (ack_credits == 0) @(negedge clk);
    ack_credits--;
    ack_valid = 1'b1;
    ack_data = {5'd0, core, txn};
    @(negedge clk);
    ack_valid = 1'b0;
    ack_data = '0;
  endtask

  // Wait for the next message and check its fields
  task automatic expect_message(input string name, input logic [2:0] kind, input logic [5:0] requester,
                                input logic [41:0] line, input logic [63:0] mask, output seen_t got);
    int waited;
    waited = 0;
    while (seen.size() == 0 && waited < MESSAGE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (seen.size() == 0) begin
      $display("FAIL %s: no message within %0d cycles", name, MESSAGE_TIMEOUT);
      failures++;
      got = '{cycle: -1, kind: '0, txn: '0, requester: '0, line: '0, mask: '0};
      return;
    end
    got = seen.pop_front();
    if (got.kind !== kind || got.requester !== requester || got.line !== line || got.mask !== mask) begin
      $display("FAIL %s: type %0d requester %0d line %h mask %h, expected type %0d requester %0d line %h mask %h",
               name, got.kind, got.requester, got.line, got.mask, kind, requester, line, mask);
      failures++;
    end else begin
      $display("ok   %s: type %0d txn %0d at cycle %0d", name, got.kind, got.txn, got.cycle);
    end
  endtask

  // Check the cycles from acceptance to the message
  task automatic expect_latency(input string name, input int accepted, input seen_t got);
    checks++;
    if (got.cycle - accepted != EXPECTED_LATENCY) begin
      $display("FAIL %s: latency %0d cycles, expected %0d", name, got.cycle - accepted, EXPECTED_LATENCY);
      failures++;
    end else begin
      $display("ok   %s: latency %0d cycles", name, got.cycle - accepted);
    end
  endtask

  // Check that every request and acknowledgment credit has come back
  task automatic expect_credits_home(input string name);
    int waited;
    waited = 0;
    while ((request_credits != REQUEST_QUEUE_DEPTH || ack_credits != ACK_BUFFER_DEPTH) && waited < 2 * REQUEST_QUEUE_DEPTH) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (request_credits != REQUEST_QUEUE_DEPTH || ack_credits != ACK_BUFFER_DEPTH) begin
      $display("FAIL %s: %0d request and %0d acknowledgment credits held", name, request_credits, ack_credits);
      failures++;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  // Check that nothing else left the slice
  task automatic expect_quiet(input string name, input int cycles);
    repeat (cycles) @(negedge clk);
    checks++;
    if (seen.size() != 0) begin
      $display("FAIL %s: %0d unexpected messages, first type %0d", name, seen.size(), seen[0].kind);
      failures++;
      seen.delete();
    end else begin
      $display("ok   %s", name);
    end
  endtask

  // Send GetS misses to new lines, one per cycle, and check every grant in bank order
  task automatic stream(input string name, input int count, input bit one_bank, input int base_tag,
                        input int hold_cycles, output int first_accept, output int last_seen);
    logic [41:0] expected_line [4][$];
    logic [5:0]  expected_requester [4][$];
    int received;
    int during_hold;
    first_accept = -1;
    last_seen = -1;
    received = 0;
    during_hold = 0;
    hold_credits = (hold_cycles != 0);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          logic [41:0] line;
          logic [1:0] bank;
          int accepted;
          bank = one_bank ? 2'd2 : 2'(i);
          line = line_of(27'(base_tag + i), 8'(i), bank, 5'd3);
          expected_line[bank].push_back(line);
          expected_requester[bank].push_back(6'(i));
          send_request(OP_GETS, 6'(i), line, accepted);
          if (first_accept < 0) begin
            first_accept = accepted;
          end
        end
      end
      begin
        if (hold_cycles != 0) begin
          repeat (hold_cycles) @(negedge clk);
          during_hold = received + seen.size();
          hold_credits = 1'b0;
        end
      end
      begin
        int idle;
        idle = 0;
        while (received < count && idle < MESSAGE_TIMEOUT + hold_cycles) begin
          @(negedge clk);
          idle++;
          while (seen.size() != 0) begin
            seen_t got;
            logic [1:0] bank;
            got = seen.pop_front();
            bank = got.line[6:5];
            received++;
            idle = 0;
            last_seen = got.cycle;
            if (expected_line[bank].size() == 0 || got.kind !== MSG_GRANT_E || got.line !== expected_line[bank][0]
                || got.requester !== expected_requester[bank][0] || got.mask !== (64'd1 << got.requester)) begin
              $display("FAIL %s: message type %0d line %h requester %0d out of order or unexpected",
                       name, got.kind, got.line, got.requester);
              failures++;
            end else begin
              void'(expected_line[bank].pop_front());
              void'(expected_requester[bank].pop_front());
            end
          end
        end
      end
    join
    checks++;
    if (received != count) begin
      $display("FAIL %s: %0d of %0d grants received", name, received, count);
      failures++;
    end else begin
      $display("ok   %s: %0d grants in bank order, cycles %0d to %0d", name, count, first_accept, last_seen);
    end
    if (hold_cycles != 0) begin
      checks++;
      if (during_hold > MESH_CREDITS) begin
        $display("FAIL %s: %0d messages sent while %0d credits were held", name, during_hold, MESH_CREDITS);
        failures++;
      end else begin
        $display("ok   %s: %0d messages while credits were held", name, during_hold);
      end
    end
  endtask

  // Fill one set in each bank, then miss in all four at one request per cycle
  task automatic recall_burst(input int misses_per_bank);
    logic [41:0] filled [4][8];
    logic [41:0] missed [$];
    bit          recalled [4][8];
    logic [4:0]  inv_txn [$];
    logic [5:0]  inv_core [$];
    int          accepted;
    int          waited;
    int          received;
    int          expected;
    int          pending_retry [64];
    seen_t       granted;

    // Fill set 200 of every bank, which no earlier step touched, with lines owned by cores 0 to 31
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 8; w++) begin
        filled[b][w] = line_of(27'('h6000 + 8 * b + w), 8'hC8, 2'(b), 5'd3);
        recalled[b][w] = 1'b0;
      end
    end
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 4; b++) begin
        send_request(OP_GETS, 6'(8 * b + w), filled[b][w], accepted);
      end
    end
    waited = 0;
    while (seen.size() < 32 && waited < MESSAGE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (seen.size() != 32) begin
      $display("FAIL recall burst: %0d of 32 fill grants", seen.size());
      failures++;
    end
    seen.delete();

    // Miss in every full set at full rate
    for (int k = 0; k < 4 * misses_per_bank; k++) begin
      missed.push_back(line_of(27'('h7000 + k), 8'hC8, 2'(k), 5'd3));
      pending_retry[32 + k] = 1;
      send_request(OP_GETX, 6'(32 + k), missed[k], accepted);
    end

    // Expect a Retry and then an Inv of a distinct victim for each miss
    expected = 8 * misses_per_bank;
    received = 0;
    waited = 0;
    while (received < expected && waited < MESSAGE_TIMEOUT) begin
      @(negedge clk);
      waited++;
      while (seen.size() != 0) begin
        seen_t got;
        int b;
        int k;
        got = seen.pop_front();
        received++;
        waited = 0;
        k = int'(got.requester) - 32;
        if (k < 0 || k >= 4 * misses_per_bank) begin
          $display("FAIL recall burst: message for requester %0d", got.requester);
          failures++;
          continue;
        end
        b = k % 4;
        if (got.kind == MSG_RETRY) begin
          if (got.line !== missed[k] || got.mask !== (64'd1 << got.requester) || pending_retry[32 + k] != 1) begin
            $display("FAIL recall burst: bad Retry for requester %0d", got.requester);
            failures++;
          end
          pending_retry[32 + k] = 2;
        end else if (got.kind == MSG_INV) begin
          int victim;
          victim = -1;
          for (int w = 0; w < 8; w++) begin
            if (got.line === filled[b][w] && !recalled[b][w]) begin
              victim = w;
            end
          end
          if (victim < 0 || got.mask !== (64'd1 << (8 * b + victim)) || pending_retry[32 + k] != 2) begin
            $display("FAIL recall burst: bad Inv line %h mask %h for requester %0d", got.line, got.mask, got.requester);
            failures++;
          end else begin
            recalled[b][victim] = 1'b1;
            inv_txn.push_back(got.txn);
            inv_core.push_back(6'(8 * b + victim));
          end
          pending_retry[32 + k] = 3;
        end else begin
          $display("FAIL recall burst: unexpected type %0d for requester %0d", got.kind, got.requester);
          failures++;
        end
      end
    end
    checks++;
    if (received != expected || inv_txn.size() != 4 * misses_per_bank) begin
      $display("FAIL recall burst: %0d of %0d messages, %0d recalls", received, expected, inv_txn.size());
      failures++;
    end else begin
      $display("ok   recall burst: %0d Retry and Inv pairs over four banks", 4 * misses_per_bank);
    end

    // Acknowledge every recall, then the retried request is granted
    foreach (inv_txn[i]) begin
      send_ack(inv_txn[i], inv_core[i]);
    end
    expect_quiet("recalls complete without a message", 30);
    send_request(OP_GETX, 6'd32, missed[0], accepted);
    expect_message("retried request after the recall", MSG_GRANT_M, 6'd32, missed[0], 64'd1 << 32, granted);
  endtask

  // Complete transactions while recalls at full rate keep the result buffer full
  task automatic completion_pressure(input int transactions, input int misses_per_bank);
    logic [41:0] owned [$];
    logic [4:0]  txn [$];
    int          accepted;
    int          waited;
    int          grants;
    int          retries;
    int          recalls;
    seen_t       got;

    // Leave transactions waiting for the requester's acknowledgment
    for (int i = 0; i < transactions; i++) begin
      owned.push_back(line_of(27'('h8000 + i), 8'hD0, 2'(i), 5'd3));
      send_request(OP_GETS, 6'd50, owned[i], accepted);
      expect_message("pressure setup grant", MSG_GRANT_E, 6'd50, owned[i], 64'd1 << 50, got);
      send_request(OP_GETX, 6'd51, owned[i], accepted);
      expect_message("pressure setup forward", MSG_FWD_GETX, 6'd51, owned[i], 64'd1 << 50, got);
      txn.push_back(got.txn);
    end

    // Fill set 224 of every bank
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 4; b++) begin
        send_request(OP_GETS, 6'(8 * b + w), line_of(27'('h9000 + 8 * b + w), 8'hE0, 2'(b), 5'd3), accepted);
      end
    end
    waited = 0;
    while (seen.size() < 32 && waited < MESSAGE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    seen.delete();

    // Miss at full rate and return the held acknowledgments meanwhile
    fork
      for (int k = 0; k < 4 * misses_per_bank; k++) begin
        send_request(OP_GETX, 6'(32 + k), line_of(27'('hA000 + k), 8'hE0, 2'(k), 5'd3), accepted);
      end
      begin
        repeat (12) @(negedge clk);
        foreach (txn[i]) begin
          send_ack(txn[i], 6'd51);
        end
      end
    join

    // Count what comes out
    grants = 0;
    retries = 0;
    recalls = 0;
    waited = 0;
    while (grants + retries + recalls < transactions + 8 * misses_per_bank && waited < MESSAGE_TIMEOUT) begin
      @(negedge clk);
      waited++;
      while (seen.size() != 0) begin
        got = seen.pop_front();
        waited = 0;
        if (got.kind == MSG_GRANT_M && got.requester == 6'd51) begin
          grants++;
        end else if (got.kind == MSG_RETRY) begin
          retries++;
        end else if (got.kind == MSG_INV) begin
          recalls++;
        end
      end
    end
    checks++;
    if (grants != transactions || retries != 4 * misses_per_bank || recalls != 4 * misses_per_bank) begin
      $display("FAIL completion pressure: %0d grants, %0d Retry, %0d Inv", grants, retries, recalls);
      failures++;
    end else begin
      $display("ok   completion pressure: %0d completions among %0d recalls", grants, recalls);
    end
  endtask

  initial begin
    logic [41:0] line_a;
    logic [63:0] holders;
    seen_t got;
    int accepted;
    int waited;
    logic [4:0] forward_txn;

    line_a = line_of(27'h123_4567, 8'h5A, 2'd1, 5'd3);

    // Reset both domains
    $display("step: reset");
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Wait for the bank sweep and the first credits
    $display("step: wait for credits");
    waited = 0;
    while (first_request_credit < 0 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (first_request_credit < 0) begin
      $display("FAIL no request credit within %0d cycles", READY_TIMEOUT);
      failures++;
      $finish;
    end
    $display("ok   first request credit at cycle %0d", first_request_credit);

    // Return the mesh buffer depth in egress credits, and send in the first cycle allowed
    credits_owed = MESH_CREDITS;

    // GetS miss: GrantE to the requester
    $display("step: GetS miss in the first cycle after the credit");
    send_request(OP_GETS, 6'd5, line_a, accepted);
    expect_message("GetS miss grant", MSG_GRANT_E, 6'd5, line_a, 64'd1 << 5, got);
    expect_latency("GetS miss", accepted, got);

    // GetS from another core: FwdGetS to the owner, then the receipt acknowledgment
    $display("step: GetS forward");
    send_request(OP_GETS, 6'd9, line_a, accepted);
    expect_message("GetS forward", MSG_FWD_GETS, 6'd9, line_a, 64'd1 << 5, got);
    expect_latency("GetS forward", accepted, got);
    forward_txn = got.txn;
    send_ack(forward_txn, 6'd9);
    expect_quiet("GetS forward completes without a message", 20);

    // PutM from the owner of an O line leaves S with the other holder
    $display("step: PutM from the owner");
    send_request(OP_PUTM, 6'd5, line_a, accepted);
    expect_message("PutM acknowledged", MSG_PUT_ACK, 6'd5, line_a, 64'd1 << 5, got);
    expect_latency("PutM", accepted, got);

    // GetS on S: GrantS
    $display("step: GetS shared");
    send_request(OP_GETS, 6'd12, line_a, accepted);
    expect_message("GetS shared grant", MSG_GRANT_S, 6'd12, line_a, 64'd1 << 12, got);

    // GetX with sharers: Inv to both, acknowledgments, then GrantM
    $display("step: GetX with sharers");
    send_request(OP_GETX, 6'd40, line_a, accepted);
    holders = (64'd1 << 9) | (64'd1 << 12);
    expect_message("GetX invalidation", MSG_INV, 6'd40, line_a, holders, got);
    expect_latency("GetX invalidation", accepted, got);
    send_ack(got.txn, 6'd9);
    expect_quiet("no grant before the last acknowledgment", 12);
    send_ack(got.txn, 6'd12);
    forward_txn = got.txn;
    expect_message("GetX completion grant", MSG_GRANT_M, 6'd40, line_a, 64'd1 << 40, got);
    checks++;
    if (got.txn !== forward_txn) begin
      $display("FAIL completion transaction %0d, Inv transaction %0d", got.txn, forward_txn);
      failures++;
    end

    // GetS from another quadrant: forward, and the entry turns to cluster format
    $display("step: GetS across quadrants");
    send_request(OP_GETS, 6'd3, line_a, accepted);
    expect_message("GetS forward to the new owner", MSG_FWD_GETS, 6'd3, line_a, 64'd1 << 40, got);
    send_ack(got.txn, 6'd3);
    expect_quiet("second forward completes without a message", 20);

    // GetX on an O line in cluster format: FwdGetX, then Inv to the clusters less owner and requester
    $display("step: GetX with forward and multicast");
    send_request(OP_GETX, 6'd7, line_a, accepted);
    expect_message("GetX forward", MSG_FWD_GETX, 6'd7, line_a, 64'd1 << 40, got);
    expect_latency("GetX forward", accepted, got);
    forward_txn = got.txn;
    holders = (64'hF << 40) | 64'hF;
    holders[40] = 1'b0;
    expect_message("GetX multicast", MSG_INV, 6'd7, line_a, holders, got);
    checks++;
    if (got.txn !== forward_txn) begin
      $display("FAIL multicast transaction %0d, forward transaction %0d", got.txn, forward_txn);
      failures++;
    end
    for (int core = 0; core < 64; core++) begin
      if (holders[core]) begin
        send_ack(forward_txn, 6'(core));
      end
    end
    expect_quiet("no grant before the requester's acknowledgment", 12);
    send_ack(forward_txn, 6'd7);
    expect_message("GetX forward completion", MSG_GRANT_M, 6'd7, line_a, 64'd1 << 7, got);
    expect_quiet("nothing more", 30);
    expect_credits_home("credits returned after the directed sequence");

    // Drop a request with the reserved opcode and an acknowledgment to a free entry
    $display("step: reserved opcode and stray acknowledgment");
    send_request(OP_RESERVED, 6'd1, line_a, accepted);
    send_ack(5'd17, 6'd1);
    expect_quiet("nothing sent for a dropped request or acknowledgment", 20);
    expect_credits_home("credits returned for dropped transfers");

    // Stream over all banks at one request per cycle
    $display("step: stream over four banks");
    stream("stream over four banks", 64, 1'b0, 'h1000, 0, accepted, waited);
    checks++;
    if (waited - accepted > 64 + EXPECTED_LATENCY + 4) begin
      $display("FAIL stream over four banks: %0d cycles for 64 requests", waited - accepted);
      failures++;
    end else begin
      $display("ok   stream over four banks: %0d cycles for 64 requests", waited - accepted);
    end

    // Stream into one bank, which fills the bank queue and the request queue
    $display("step: stream into one bank");
    stream("stream into one bank", 64, 1'b1, 'h2000, 0, accepted, waited);

    // Withhold egress credits, which fills the egress queue and stops steering
    $display("step: stream with egress credits withheld");
    stream("stream with credits withheld", 120, 1'b0, 'h3000, 400, accepted, waited);
    expect_quiet("nothing more after the streams", 30);

    // Recall a victim in four full sets at once
    $display("step: recall burst");
    recall_burst(7);

    // Complete transactions while the result buffer is full
    $display("step: completions under recall pressure");
    completion_pressure(8, 7);

    // Pulse the APB reset alone during a stream; the core side carries on
    $display("step: APB reset during a stream");
    fork
      stream("stream through an APB reset", 64, 1'b0, 'h4000, 0, accepted, waited);
      begin
        repeat (10) @(negedge clk);
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
      end
    join

    // Reset the core in mid-traffic, then serve a request in the first cycle after the new credit
    $display("step: core reset in mid-traffic");
    fork
      begin
        for (int i = 0; i < 40 && rst_n; i++) begin
          send_request(OP_GETS, 6'(i), line_of(27'('h5000 + i), 8'(i), 2'(i), 5'd3), accepted);
        end
      end
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    repeat (8) @(posedge pclk);
    @(negedge clk);
    request_credits = 0;
    ack_credits = 0;
    credits_owed = 0;
    first_request_credit = -1;
    seen.delete();
    rst_n = 1'b1;
    waited = 0;
    while (first_request_credit < 0 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (first_request_credit < 0) begin
      $display("FAIL no request credit within %0d cycles of the second reset", READY_TIMEOUT);
      failures++;
    end else begin
      $display("ok   first request credit after the second reset at cycle %0d", first_request_credit);
    end
    credits_owed = MESH_CREDITS;
    send_request(OP_GETS, 6'd5, line_a, accepted);
    expect_message("GetS after the core reset finds the line free", MSG_GRANT_E, 6'd5, line_a, 64'd1 << 5, got);
    expect_latency("GetS after the core reset", accepted, got);
    expect_quiet("nothing left from before the reset", 30);
    expect_credits_home("credits returned after the second reset");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("PASS top smoke test");
    end else begin
      $error("FAIL top smoke test");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(50_000_000);
    $error("FAIL time-out");
    $finish;
  end

endmodule
