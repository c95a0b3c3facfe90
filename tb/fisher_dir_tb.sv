// Fisher-DIR slice testbench
`timescale 1ns/1ps
module fisher_dir_tb;

  import ref_model_pkg::*;

  // Clocks and resets
  real period_ns;
  real run_period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Slice ports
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
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic err_irq;
  logic [287:0] pt_w2e_in = '0;
  logic [287:0] pt_w2e_out;
  logic [287:0] pt_e2w_in = '0;
  logic [287:0] pt_e2w_out;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  fisher_dir dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .egr_valid(egr_valid),
    .egr_message(egr_message),
    .egr_mask(egr_mask),
    .egr_credit(egr_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .err_irq(err_irq),
    .pt_w2e_in(pt_w2e_in),
    .pt_w2e_out(pt_w2e_out),
    .pt_e2w_in(pt_e2w_in),
    .pt_e2w_out(pt_e2w_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the test selection
  string test_name;
  int seed;
  bit run_completion_bound;
  directory_model model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    run_period_ns = period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_completion_bound = $test$plusargs("completion_bound");
    model = new();
    model.verbose = $test$plusargs("verbose");
  end

  // Generate clocks
  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Stop a run that hangs
  // The bound is 125 us at the run's own period, which is 100,000 cycles at 1.25 ns. The APB clock
  // stays at 10 ns, so a run of many register accesses takes more clk cycles at a shorter period.
  longint watchdog_cycles;

  initial begin
    #1;
    watchdog_cycles = longint'(125000.0 / run_period_ns);
    while (now < watchdog_cycles) #(period_ns * 1000.0);
    model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Mesh model: request sender, acknowledgment sender, egress receiver

  typedef struct {
    bit [63:0] data;
    bit timed;
    longint not_before;
  } outgoing_t;

  typedef struct {
    int number;
    bit [5:0] core;
    longint ready_edge;
    bit stray;
  } ack_t;

  longint now = 0;
  bit core_in_reset = 1'b1;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = 0;
  bit reset_seen = 1'b0;

  // Request side
  outgoing_t send_queue [$];
  int req_credits = 0;
  longint req_credits_returned = 0;
  longint requests_sent = 0;
  bit first_req_credit = 1'b0;
  longint first_req_credit_edge = -1;
  longint last_req_credit_edge = -1;
  longint accepted_total = 0;
  int expected_drop_request = 0;

  // Acknowledgment side
  ack_t ack_queue [$];
  int ack_credits = 0;
  longint ack_credits_returned = 0;
  longint acks_sent = 0;
  bit first_ack_credit = 1'b0;
  longint first_ack_credit_edge = -1;
  bit hold_acks = 1'b0;
  int ack_delay_min = 1;
  int ack_delay_max = 1;
  int expected_drop_ack = 0;
  longint ack_cycles_total = 0;
  longint last_ack_edge = -1;

  // Egress side
  int mesh_depth = 64;
  int early_pulses = 0;
  int extra_pulses = 0;
  int expected_drop_credit = 0;
  int credit_pulses_due = 0;
  bit egress_enabled = 1'b0;
  bit hold_egress = 1'b0;
  int free_delay_min = 0;
  int free_delay_max = 0;
  longint free_edges [$];
  longint pulse_edges [$];
  longint pulses_counted = 0;
  longint pulses_mature = 0;
  longint messages_received = 0;
  longint last_message_edge = -1;
  int held_entries = 0;
  int withhold_credits = 0;
  int credits_withheld = 0;

  // Passthrough history
  logic [287:0] w2e_history [4];
  logic [287:0] e2w_history [4];
  int pass_filled = 0;
  bit [3:0] pass_delay_ok = 4'b1111;
  longint pass_checks = 0;

  // Requests and messages of one watched line, in port order
  typedef struct {
    bit [2:0] kind;
    bit [5:0] core;
    longint at_edge;
    longint serial;
  } port_event_t;

  bit watching = 1'b0;
  bit [36:0] watched_line;
  port_event_t watched_requests [$];
  port_event_t watched_messages [$];
  longint credit_edges [longint];

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void mesh_reset();
    send_queue.delete();
    req_credits = 0;
    req_credits_returned = 0;
    requests_sent = 0;
    first_req_credit = 1'b0;
    first_req_credit_edge = -1;
    ack_queue.delete();
    ack_credits = 0;
    ack_credits_returned = 0;
    acks_sent = 0;
    first_ack_credit = 1'b0;
    first_ack_credit_edge = -1;
    credit_pulses_due = 0;
    egress_enabled = 1'b0;
    free_edges.delete();
    pulse_edges.delete();
    pulses_counted = 0;
    pulses_mature = 0;
    messages_received = 0;
    held_entries = 0;
    credits_withheld = 0;
    expected_drop_ack = 0;
    expected_drop_credit = 0;
    expected_drop_request = 0;
    model.reset();
  endfunction

  // Core model for the lines of the directed counterexample cases
  // The cores keep the rules for the cores: an Inv is acknowledged at once while the core's own
  // request waits, and the answer that follows is installed as granted.
  typedef enum bit [2:0] {
    COPY_I,
    COPY_S,
    COPY_E,
    COPY_M,
    COPY_O
  } copy_state_t;

  typedef struct {
    copy_state_t state;
    bit waiting;
    bit [1:0] opcode;
    bit putting;
    bit [41:0] line;
  } copy_t;

  bit [36:0] followed [$];
  copy_t copies [bit [42:0]];
  outgoing_t parked [$];
  string case_trace [$];
  int acks_while_waiting = 0;

  function automatic bit is_followed(bit [41:0] line);
    foreach (followed[i]) begin
      if (followed[i] == line[41:5]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic copy_t copy_of(bit [41:0] line, bit [5:0] core);
    copy_t none;
    if (copies.exists({line[41:5], core})) return copies[{line[41:5], core}];
    none.state = COPY_I;
    none.waiting = 1'b0;
    none.opcode = REQ_GETS;
    none.putting = 1'b0;
    none.line = line;
    return none;
  endfunction

  function automatic void store_copy(bit [41:0] line, bit [5:0] core, copy_t copy);
    copies[{line[41:5], core}] = copy;
  endfunction

  function automatic string core_list(bit [63:0] mask);
    string text = "";
    for (int c = 0; c < 64; c++) begin
      if (mask[c]) text = (text == "") ? $sformatf("%0d", c) : $sformatf("%s,%0d", text, c);
    end
    return text;
  endfunction

  function automatic string copy_name(copy_state_t state);
    case (state)
      COPY_S: return "S";
      COPY_E: return "E";
      COPY_M: return "M";
      COPY_O: return "O";
      default: return "I";
    endcase
  endfunction

  function automatic void unexpected(bit [5:0] core, copy_t copy, message_t m);
    string text = $sformatf("core %0d in %s", core, copy_name(copy.state));
    if (copy.waiting) text = {text, " with ", opcode_name(copy.opcode), " waiting"};
    if (copy.putting) text = {text, " with PutM in flight"};
    model.fail({text, " does not expect ", message_text(m)});
  endfunction

  // Start following lines with every modelled core in I
  function automatic void follow(bit [41:0] lines [$]);
    followed.delete();
    copies.delete();
    parked.delete();
    case_trace.delete();
    foreach (lines[i]) followed.push_back(lines[i][41:5]);
  endfunction

  // Issue a request from a modelled core, or park it in the mesh until deliver_parked
  task automatic core_request(bit [1:0] opcode, bit [5:0] core, bit [41:0] line, bit park = 1'b0);
    copy_t copy = copy_of(line, core);
    outgoing_t o;
    if (copy.waiting || copy.putting) model.fail($sformatf("core %0d sends a second request for line %011h", core, line));
    copy.line = line;
    copy.opcode = opcode;
    copy.waiting = (opcode != REQ_PUTM);

    // Write the line back as the PutM leaves, and answer forwards until the PutAck
    if (opcode == REQ_PUTM) begin
      if (copy.state != COPY_E && copy.state != COPY_M && copy.state != COPY_O) begin
        model.fail($sformatf("core %0d sends PutM for line %011h in %s", core, line, copy_name(copy.state)));
      end
      copy.state = COPY_I;
      copy.putting = 1'b1;
    end
    store_copy(line, core, copy);
    if (park) begin
      o.data = make_request(opcode, core, line, 14'($urandom));
      o.timed = 1'b0;
      o.not_before = 0;
      parked.push_back(o);
    end else begin
      send(opcode, core, line);
    end
  endtask

  // Drop an S copy without a message
  function automatic void core_drop(bit [5:0] core, bit [41:0] line);
    copy_t copy = copy_of(line, core);
    if (copy.state != COPY_S) model.fail($sformatf("core %0d drops line %011h in %s", core, line, copy_name(copy.state)));
    copy.state = COPY_I;
    store_copy(line, core, copy);
  endfunction

  function automatic void deliver_parked();
    while (parked.size() > 0) send_queue.push_back(parked.pop_front());
  endfunction

  // Apply one egress message to the modelled cores
  task automatic core_receive(message_t m);
    bit [5:0] r = m.requester;
    copy_t asker = copy_of(m.line, r);
    copy_t copy;
    case_trace.push_back($sformatf("%s to %s for %0d", message_name(m.kind), core_list(m.mask), r));
    case (m.kind)
      MSG_GRANT_S, MSG_GRANT_E, MSG_GRANT_M: begin
        if (!asker.waiting || asker.opcode != (m.kind == MSG_GRANT_M ? REQ_GETX : REQ_GETS)) unexpected(r, asker, m);
        asker.waiting = 1'b0;
        asker.state = (m.kind == MSG_GRANT_S) ? COPY_S : (m.kind == MSG_GRANT_E) ? COPY_E : COPY_M;
        store_copy(m.line, r, asker);
      end
      MSG_FWD_GETS, MSG_FWD_GETX: begin
        for (int c = 0; c < 64; c++) begin
          if (!m.mask[c]) continue;
          copy = copy_of(m.line, 6'(c));
          if (copy.state != COPY_E && copy.state != COPY_M && copy.state != COPY_O && !copy.putting) begin
            unexpected(6'(c), copy, m);
          end
          if (copy.state != COPY_I) copy.state = (m.kind == MSG_FWD_GETS) ? COPY_O : COPY_I;
          store_copy(m.line, 6'(c), copy);
        end

        // Take the owner's data; a GetX still waits for its GrantM
        if (!asker.waiting || asker.opcode != (m.kind == MSG_FWD_GETS ? REQ_GETS : REQ_GETX)) unexpected(r, asker, m);
        if (m.kind == MSG_FWD_GETS) begin
          asker.state = COPY_S;
          asker.waiting = 1'b0;
        end
        store_copy(m.line, r, asker);
      end
      MSG_INV: begin
        for (int c = 0; c < 64; c++) begin
          if (!m.mask[c]) continue;
          copy = copy_of(m.line, 6'(c));
          copy.state = COPY_I;
          store_copy(m.line, 6'(c), copy);
        end
      end
      MSG_RETRY: begin
        if (!asker.waiting && !asker.putting) unexpected(r, asker, m);
        else send(asker.opcode, r, asker.line);
      end
      default: begin
        if (!asker.putting) unexpected(r, asker, m);
        asker.putting = 1'b0;
        store_copy(m.line, r, asker);
      end
    endcase
  endtask

  // Compare the messages of a case with their expected order; a final "+" or "*" lets a message repeat
  function automatic void check_trace(string name, string expected [$]);
    int position = 0;
    bit matched = 1'b1;
    string got = "";
    string wanted = "";
    foreach (expected[i]) begin
      int last = expected[i].len() - 1;
      bit many = (expected[i][last] == "+") || (expected[i][last] == "*");
      string text = many ? expected[i].substr(0, last - 1) : expected[i];
      int seen = 0;
      while (position < case_trace.size() && case_trace[position] == text && (many || seen == 0)) begin
        position++;
        seen++;
      end
      if (seen == 0 && expected[i][last] != "*") matched = 1'b0;
      wanted = (i == 0) ? expected[i] : {wanted, "; ", expected[i]};
    end
    if (position != case_trace.size()) matched = 1'b0;

    // Print a repeated message once with its count
    for (int i = 0; i < case_trace.size(); ) begin
      int repeats = 1;
      while (i + repeats < case_trace.size() && case_trace[i + repeats] == case_trace[i]) repeats++;
      got = {got, (i == 0) ? "" : "; ", case_trace[i], (repeats > 1) ? $sformatf(" (%0d times)", repeats) : ""};
      i += repeats;
    end
    if (!matched) model.fail($sformatf("%s: got %s; expected %s", name, got, wanted));
    else $display("[%0d] %s: %s", now, name, got);
  endfunction

  // Schedule the acknowledgments that the cores owe for one message
  function automatic void schedule_acks(message_t m);
    ack_t a;
    a.number = int'(m.txn);
    a.stray = 1'b0;
    if (m.kind == MSG_INV) begin
      for (int c = 0; c < 64; c++) begin
        if (m.mask[c]) begin
          a.core = 6'(c);
          a.ready_edge = now + pick(ack_delay_min, ack_delay_max);

          // A modelled core whose own request waits acknowledges at once
          if (is_followed(m.line) && copy_of(m.line, 6'(c)).waiting) begin
            a.ready_edge = now;
            acks_while_waiting++;
          end
          ack_queue.push_back(a);
        end
      end
    end else if (m.kind == MSG_FWD_GETS || m.kind == MSG_FWD_GETX) begin
      a.core = m.requester;
      a.ready_edge = now + pick(ack_delay_min, ack_delay_max) + 2;
      ack_queue.push_back(a);
    end
  endfunction

  always @(posedge clk) begin
    message_t m;
    bit sent;
    now++;

    // Reset the mesh port logic with the slice
    if (!rst_n) begin
      if (!core_in_reset) begin
        reset_fall_edge = now;
        mesh_reset();
      end
      core_in_reset = 1'b1;
      req_valid <= 1'b0;
      ack_valid <= 1'b0;
      if (early_pulses > 0 && now % 8 == 0) begin
        egr_credit <= 1'b1;
        early_pulses--;
      end else begin
        egr_credit <= 1'b0;
      end
      if (reset_seen && now > reset_fall_edge + 4) begin
        if (egr_valid !== 1'b0 || req_credit !== 1'b0 || ack_credit !== 1'b0) begin
          model.fail($sformatf("outputs active during rst_n: egr_valid %b req_credit %b ack_credit %b", egr_valid,
                               req_credit, ack_credit));
        end
      end
    end else begin
      if (core_in_reset) begin
        reset_rise_edge = now;
        reset_seen = 1'b1;
      end
      core_in_reset = 1'b0;

      // Check control outputs and idle data
      if ($isunknown({egr_valid, req_credit, ack_credit})) begin
        model.fail($sformatf("unknown control output: egr_valid %b req_credit %b ack_credit %b", egr_valid,
                             req_credit, ack_credit));
      end
      if (egr_valid !== 1'b1 && (egr_message !== '0 || egr_mask !== '0)) begin
        model.fail($sformatf("egr_message %h egr_mask %h not zero while egr_valid is low", egr_message, egr_mask));
      end

      // Count request credits
      if (req_credit === 1'b1) begin
        if (!first_req_credit) begin
          first_req_credit = 1'b1;
          first_req_credit_edge = now - 1;
          egress_enabled = 1'b1;
          credit_pulses_due += mesh_depth;
          if (now - 1 - reset_rise_edge < 512) begin
            model.fail($sformatf("first request credit %0d cycles after rst_n, before the 512-cycle sweep",
                                 now - 1 - reset_rise_edge));
          end
        end
        req_credits++;
        req_credits_returned++;
        last_req_credit_edge = now - 1;
        if (watching) credit_edges[req_credits_returned] = now - 1;
        if (req_credits_returned - requests_sent > 128) begin
          model.fail($sformatf("slice returned %0d request credits for %0d requests: more than 128 outstanding",
                               req_credits_returned, requests_sent));
        end
      end

      // Count acknowledgment credits
      if (ack_credit === 1'b1) begin
        if (!first_ack_credit) begin
          first_ack_credit = 1'b1;
          first_ack_credit_edge = now - 1;
          if (!first_req_credit) model.fail("acknowledgment credit before the first request credit");
        end
        ack_credits++;
        ack_credits_returned++;
        if (ack_credits_returned > 8) model.acks_taken(ack_credits_returned - 8, now - 1);
        if (ack_credits_returned - acks_sent > 8) begin
          model.fail($sformatf("slice returned %0d acknowledgment credits for %0d acknowledgments",
                               ack_credits_returned, acks_sent));
        end
      end

      // Receive egress messages
      while (pulse_edges.size() > 0 && pulse_edges[0] <= now - 2) begin
        void'(pulse_edges.pop_front());
        pulses_mature++;
      end
      if (egr_valid === 1'b1) begin
        m.kind = egr_message[2:0];
        m.txn = egr_message[7:3];
        m.requester = egr_message[13:8];
        m.line = egr_message[55:14];
        m.mask = egr_mask;
        last_message_edge = now - 1;
        if (!first_req_credit) model.fail($sformatf("message before any request after reset: %s", message_text(m)));
        if (messages_received >= pulses_mature) begin
          model.fail($sformatf("message without an egress credit (%0d received, %0d credits): %s",
                               messages_received, pulses_mature, message_text(m)));
        end
        if (egr_message[63:56] != 0) model.fail($sformatf("reserved message bits set: %h", egr_message));
        if (model.verbose) $display("[%0d] egress %s", now - 1, message_text(m));
        messages_received++;
        model.observe(m, now - 1);
        schedule_acks(m);
        if (is_followed(m.line)) core_receive(m);
        if (watching && m.line[41:5] == watched_line) begin
          watched_messages.push_back('{m.kind, m.requester, now - 1, messages_received});
        end
        if (hold_egress) held_entries++;
        else free_edges.push_back(now + pick(free_delay_min, free_delay_max));
      end

      // Free mesh buffer entries and return egress credits
      if (!hold_egress && held_entries > 0) begin
        for (int i = 0; i < held_entries; i++) free_edges.push_back(now + pick(free_delay_min, free_delay_max));
        held_entries = 0;
      end
      for (int i = free_edges.size() - 1; i >= 0; i--) begin
        if (free_edges[i] <= now) begin
          if (credits_withheld < withhold_credits) credits_withheld++;
          else credit_pulses_due++;
          free_edges.delete(i);
        end
      end
      if (!egress_enabled && early_pulses > 0 && now % 8 == 0) begin
        egr_credit <= 1'b1;
        early_pulses--;
      end else if (egress_enabled && credit_pulses_due > 0) begin
        egr_credit <= 1'b1;
        credit_pulses_due--;
        pulses_counted++;
        pulse_edges.push_back(now);
      end else if (egress_enabled && extra_pulses > 0) begin
        egr_credit <= 1'b1;
        extra_pulses--;
        if (pulses_counted - messages_received >= 64) begin
          expected_drop_credit++;
        end else begin
          pulses_counted++;
          pulse_edges.push_back(now);
        end
      end else begin
        egr_credit <= 1'b0;
      end

      // Send a request
      sent = 1'b0;
      if (send_queue.size() > 0 && req_credits > 0 && send_queue[0].not_before <= now) begin
        outgoing_t o;
        request_t r;
        o = send_queue.pop_front();
        req_valid <= 1'b1;
        req_data <= o.data;
        req_credits--;
        requests_sent++;
        accepted_total++;
        sent = 1'b1;
        if (o.data[1:0] == REQ_RESERVED) begin
          expected_drop_request++;
        end else begin
          r.id = int'(accepted_total);
          r.opcode = o.data[1:0];
          r.requester = o.data[7:2];
          r.line = o.data[49:8];
          r.accept_edge = now + 1;
          r.timed = o.timed;
          model.accept(r);
          if (watching && r.line[41:5] == watched_line) begin
            watched_requests.push_back('{3'(r.opcode), r.requester, r.accept_edge, requests_sent});
          end
        end
      end
      if (!sent) begin
        req_valid <= 1'b0;
        req_data <= {$urandom, $urandom};
      end

      // Send an acknowledgment
      sent = 1'b0;
      if (!hold_acks && ack_credits > 0) begin
        foreach (ack_queue[i]) begin
          if (ack_queue[i].ready_edge <= now) begin
            ack_t a;
            a = ack_queue[i];
            ack_queue.delete(i);
            ack_valid <= 1'b1;
            ack_data <= {5'd0, a.core, 5'(a.number)};
            ack_credits--;
            acks_sent++;
            ack_cycles_total++;
            last_ack_edge = now + 1;
            if (model.verbose) $display("[%0d] ack txn %0d core %0d%s", now + 1, a.number, a.core, a.stray ? " (stray)" : "");
            if (a.stray) expected_drop_ack++;
            else model.ack_sent(a.number, now + 1, acks_sent);
            sent = 1'b1;
            break;
          end
        end
      end
      if (!sent) begin
        ack_valid <= 1'b0;
        ack_data <= 16'($urandom);
      end
    end
  end

  // Drive and check the pass-through in both directions
  always @(posedge clk) begin
    if (pass_filled >= 4) begin
      for (int d = 1; d <= 3; d++) begin
        if (pt_w2e_out !== w2e_history[d - 1] || pt_e2w_out !== e2w_history[d - 1]) pass_delay_ok[d] = 1'b0;
      end
      pass_checks++;
    end
    for (int i = 3; i > 0; i--) begin
      w2e_history[i] = w2e_history[i - 1];
      e2w_history[i] = e2w_history[i - 1];
    end
    w2e_history[0] = pt_w2e_in;
    e2w_history[0] = pt_e2w_in;
    if (pass_filled < 4) pass_filled++;
    pt_w2e_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_e2w_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    scan_in <= 24'($urandom);
  end

  // The output sampled at an edge holds the input sampled two edges before
  function automatic int passthrough_cycles();
    if (pass_checks < 100) return -1;
    if (pass_delay_ok[2] && !pass_delay_ok[1] && !pass_delay_ok[3]) return 2;
    if (pass_delay_ok[1]) return 1;
    if (pass_delay_ok[3]) return 3;
    return -1;
  endfunction

  // APB side checks
  longint apb_reset_rise = 0;
  bit apb_in_reset = 1'b1;

  int apb_reset_cycles = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_in_reset = 1'b1;
      apb_reset_cycles++;
      if (apb_reset_rise > 0 && apb_reset_cycles > 3 && apb_pready === 1'b1) begin
        model.fail("apb_pready high while the APB interface is in reset");
      end
    end else begin
      apb_reset_cycles = 0;
      if (apb_in_reset) apb_reset_rise = now;
      apb_in_reset = 1'b0;
      if ($isunknown({apb_pready, err_irq})) begin
        model.fail($sformatf("unknown APB output: pready %b err_irq %b", apb_pready, err_irq));
      end
    end
  end

  // APB master

  bit apb_abort = 1'b0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit completed);
    int waited = 0;
    completed = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_abort || !presetn) break;
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          model.fail($sformatf("APB %s %03h: unknown response", write ? "write" : "read", address));
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited > 4000) begin
        model.fail($sformatf("APB %s %03h: no pready after %0d pclk cycles", write ? "write" : "read", address,
                             waited));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1'b1, address, value, rdata, slverr, completed);
    if (completed && slverr != expect_error) begin
      model.fail($sformatf("APB write %03h = %08h: pslverr %b, expected %b", address, value, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 1'b0);
    bit slverr;
    bit completed;
    apb_access(1'b0, address, '0, value, slverr, completed);
    if (completed && slverr != expect_error) begin
      model.fail($sformatf("APB read %03h: pslverr %b, expected %b", address, slverr, expect_error));
    end
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      model.fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
    end
  endtask

  // APB transfer sequences

  // A transfer with idle 0 follows the previous one with apb_psel held high, so its setup phase
  // starts in the cycle after the previous access phase ends.
  // This master drives 2 ns after the pclk edge, inside the 4 ns input budget. Signals that the
  // master task above drives on the edge reach the slave's flops at that same edge in Verilator.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    int idle;
    bit [31:0] expected;
    bit [31:0] mask;
    bit expect_error;
  } apb_transfer_t;

  real apb_drive_ns = 2.0;
  int apb_transfers_run = 0;
  int apb_back_to_back = 0;
  int apb_read_after_write = 0;
  int apb_wait_min = 1 << 30;
  int apb_wait_max = 0;

  function automatic string transfer_text(apb_transfer_t t);
    return $sformatf("%s %03h%s (idle %0d)", t.write ? "write" : "read", t.address,
                     t.write ? $sformatf(" = %08h", t.wdata) : "", t.idle);
  endfunction

  task automatic apb_run(apb_transfer_t transfers [$], string where, output int most_waits);
    int waits;
    bit [31:0] rdata;
    bit slverr;
    bit [11:0] previous_address;
    bit previous_write;
    most_waits = 0;
    @(posedge pclk);
    foreach (transfers[k]) begin
      apb_transfer_t t = transfers[k];

      // Idle with psel low and random address, data and direction
      if (k > 0 && t.idle > 0) begin
        repeat (t.idle) begin
          #(apb_drive_ns);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = 1'($urandom);
          apb_paddr = 12'($urandom);
          apb_pwdata = $urandom;
          @(posedge pclk);
        end
      end else if (k > 0) begin
        apb_back_to_back++;
        if (t.address[11:2] == previous_address[11:2] && previous_write && !t.write) apb_read_after_write++;
      end

      // Setup phase
      #(apb_drive_ns);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = t.write;
      apb_paddr = t.address;
      apb_pwdata = t.write ? t.wdata : $urandom;
      @(posedge pclk);

      // Access phase, with pready sampled at each edge
      #(apb_drive_ns);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits > 4000) break;
      end
      if (waits > 4000) begin
        model.fail($sformatf("%s: transfer %0d %s: no pready after %0d pclk cycles", where, k, transfer_text(t),
                             waits));
        break;
      end
      rdata = apb_prdata;
      slverr = apb_pslverr;
      apb_transfers_run++;
      if (waits < apb_wait_min) apb_wait_min = waits;
      if (waits > apb_wait_max) apb_wait_max = waits;
      if (waits > most_waits) most_waits = waits;

      // Check the response against the specification
      if ($isunknown(apb_pslverr) || (!t.write && $isunknown(apb_prdata))) begin
        model.fail($sformatf("%s: transfer %0d %s: unknown response", where, k, transfer_text(t)));
      end else if (slverr != t.expect_error) begin
        model.fail($sformatf("%s: transfer %0d %s, completed at clk cycle %0d: pslverr %b, expected %b", where, k,
                             transfer_text(t), now, slverr, t.expect_error));
      end else if (!t.write && (rdata & t.mask) !== (t.expected & t.mask)) begin
        model.fail($sformatf("%s: transfer %0d %s, completed at clk cycle %0d: read %08h, expected %08h (mask %08h)",
                             where, k, transfer_text(t), now, rdata, t.expected, t.mask));
      end
      if (model.verbose) begin
        $display("[%0d] %s: %s, %0d wait states, pslverr %b, rdata %08h", now, where, transfer_text(t), waits,
                 slverr, rdata);
      end
      previous_address = t.address;
      previous_write = t.write;
    end
    #(apb_drive_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Register contents that a random sequence may write and read back
  bit [31:0] apb_shadow [bit [11:0]];

  function automatic bit [31:0] rw_mask(bit [11:0] address);
    case (address)
      REG_IRQ_ENABLE: return 32'h1;
      REG_INJ_MASK_LO, REG_INJ_MASK_HI: return 32'hFFFF_FFFF;
      REG_INJ_CTRL: return 32'h103;
      REG_SENSOR_INTERVAL: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic apb_transfer_t make_transfer(bit write, bit [11:0] address, bit [31:0] wdata, int idle,
                                                  bit [31:0] expected = '0, bit [31:0] mask = '1,
                                                  bit expect_error = 1'b0);
    apb_transfer_t t;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    t.idle = idle;
    t.expected = expected;
    t.mask = mask;
    t.expect_error = expect_error;
    return t;
  endfunction

  // Write a read-write register and keep its shadow, with the arm bit of INJ_CTRL clear
  function automatic apb_transfer_t shadow_write(bit [11:0] address, bit [31:0] value, int idle);
    if (address == REG_INJ_CTRL) value[8] = 1'b0;
    apb_shadow[address] = value & rw_mask(address);
    return make_transfer(1'b1, address | 12'($urandom_range(3)), value, idle);
  endfunction

  function automatic apb_transfer_t shadow_read(bit [11:0] address, int idle);
    return make_transfer(1'b0, address | 12'($urandom_range(3)), '0, idle, apb_shadow[address], rw_mask(address));
  endfunction

  // Random transfers over the read-write, read-only and unmapped addresses
  function automatic void random_transfers(ref apb_transfer_t transfers [$], input int count, input int max_idle);
    bit [11:0] rw_registers [5] = '{REG_IRQ_ENABLE, REG_INJ_MASK_LO, REG_INJ_MASK_HI, REG_INJ_CTRL,
                                    REG_SENSOR_INTERVAL};
    bit [11:0] read_only [4] = '{REG_ID, REG_ERR_LAST, REG_SENSOR_LAST, REG_STATUS};
    bit [11:0] unmapped [6] = '{12'h02C, 12'h03C, 12'h044, 12'h05C, 12'h064, 12'hFFC};
    for (int i = 0; i < count; i++) begin
      int roll = pick(1, 100);
      int idle = (pick(1, 100) <= 40) ? 0 : pick(1, max_idle);
      bit [11:0] address = rw_registers[$urandom_range(4)];
      if (roll <= 30) begin
        transfers.push_back(shadow_write(address, $urandom, idle));

        // Read the same register in the next setup phase
        if (pick(1, 2) == 1) transfers.push_back(shadow_read(address, 0));
      end else if (roll <= 65) begin
        transfers.push_back(shadow_read(address, idle));
      end else if (roll <= 75) begin
        address = read_only[$urandom_range(3)];
        if (address == REG_ID) transfers.push_back(make_transfer(1'b0, address, '0, idle, ID_VALUE));
        else if (address == REG_STATUS) transfers.push_back(make_transfer(1'b0, address, '0, idle, 32'hF1, 32'hF1));
        else if (address == REG_ERR_LAST) transfers.push_back(make_transfer(1'b0, address, '0, idle, '0));
        else transfers.push_back(make_transfer(1'b0, address, '0, idle, '0, '0));
      end else if (roll <= 82) begin
        address = read_only[$urandom_range(3)];
        transfers.push_back(make_transfer(1'b1, address, $urandom, idle));
      end else if (roll <= 94) begin
        address = unmapped[$urandom_range(5)] | 12'($urandom_range(3));
        transfers.push_back(make_transfer(pick(0, 1) == 1, address, $urandom, idle, '0, '1, 1'b1));
      end else begin
        transfers.push_back(make_transfer(1'b0, REG_MAINT, '0, idle, '0));
      end
    end
  endfunction

  // Sequencing helpers

  // Change the mesh's buffer depth after the start by keeping back or returning egress credits
  function automatic void set_mesh_depth(int depth);
    withhold_credits = 64 - depth;
    if (credits_withheld > withhold_credits) begin
      credit_pulses_due += credits_withheld - withhold_credits;
      credits_withheld = withhold_credits;
    end
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(bit [1:0] opcode, bit [5:0] core, bit [41:0] line, bit timed = 1'b0, longint not_before = 0);
    outgoing_t o;
    o.data = make_request(opcode, core, line, 14'($urandom));
    o.timed = timed;
    o.not_before = not_before;
    send_queue.push_back(o);
  endtask

  function automatic bit [41:0] line_at(int bank, int set_index, int tag);
    return make_line(27'(tag), set_index, bank, 5'($urandom));
  endfunction

  // Wait until every request is answered, every acknowledgment sent and the slice is quiet
  task automatic wait_idle(int quiet = 40, longint limit = 60000);
    longint start = now;
    forever begin
      @(posedge clk);
      // Close requests whose last possible message is overdue
      // A Retry sent while an unblock to the same set was in flight fits both orders, and only
      // a later message from that bank tells them apart. A quiet slice sends none.
      if (send_queue.size() == 0 && (hold_acks || ack_queue.size() == 0) &&
          now - last_message_edge > quiet && now - last_ack_edge > quiet) begin
        model.close_heads();
        if (model.outstanding() == 0) break;
      end
      if (now - start > limit) begin
        model.fail($sformatf("slice not idle after %0d cycles: %0d to send, %0d unanswered, %0d acks queued",
                             limit, send_queue.size(), model.outstanding(), ack_queue.size()));
        break;
      end
    end
    model.settle();
  endtask

  // Bring both domains out of reset and wait for every credit
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #60;
    rst_n = 1'b1;
    #3.1;
    presetn = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    longint start = now;
    while (req_credits < 128 || ack_credits < 8) begin
      @(posedge clk);
      if (now - start > 3000) begin
        model.fail($sformatf("only %0d request and %0d acknowledgment credits 3000 cycles after reset",
                             req_credits, ack_credits));
        break;
      end
    end
    cycles(4);
  endtask

  task automatic core_reset(real low_ns = 50.0);
    #(0.37 + 0.1 * $urandom_range(9));
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real low_ns = 45.0);
    #(1.3 + 0.7 * $urandom_range(9));
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  // Shared with the given holders; the first two set up the owner and the copy
  task automatic make_shared(bit [41:0] lines [$], bit [5:0] holders [$]);
    foreach (lines[i]) send(REQ_GETS, holders[0], lines[i]);
    wait_idle();
    foreach (lines[i]) send(REQ_GETS, holders[1], lines[i]);
    wait_idle();
    foreach (lines[i]) send(REQ_PUTM, holders[0], lines[i]);
    wait_idle();
    for (int h = 2; h < holders.size(); h++) begin
      foreach (lines[i]) send(REQ_GETS, holders[h], lines[i]);
    end
    wait_idle();
  endtask

  task automatic check_counters(string where);
    apb_expect(REG_DROP_ACK, 32'(expected_drop_ack), 32'hFFFF);
    apb_expect(REG_DROP_CREDIT, 32'(expected_drop_credit), 32'hFFFF);
    apb_expect(REG_DROP_REQUEST, 32'(expected_drop_request), 32'hFFFF);
    apb_expect(REG_ERR_LRU, 32'(model.err_lru), 32'hFFFF);
    $display("[%0d] %s: drop and error counters checked", now, where);
  endtask

  // Probe every resident line with a write, so the directory's holders show in its messages
  task automatic probe_all(bit [5:0] core);
    bit [41:0] lines [$];
    model.resident_lines(lines);
    foreach (lines[i]) begin
      lines[i][4:0] = 5'($urandom);
      send(REQ_GETX, core, lines[i]);
    end
    wait_idle(60, 200000);
    $display("[%0d] probed %0d resident lines", now, lines.size());
  endtask

  // Random requests over a few sets and lines
  bit [41:0] random_lines [$];
  bit [5:0] random_cores [$];
  bit traffic_on = 1'b0;
  int resend_percent = 50;

  task automatic random_pool(int sets_per_bank, int tags_per_set);
    random_lines.delete();
    random_cores.delete();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        int set_index = (s * 37 + b * 11 + seed) % 256;
        for (int t = 0; t < tags_per_set; t++) random_lines.push_back(line_at(b, set_index, 1000 + t * 3 + s));
      end
    end
    for (int c = 0; c < 10; c++) random_cores.push_back(6'((c * 7 + seed * 13) % 64));
  endtask

  task automatic random_request();
    bit [41:0] line = random_lines[$urandom_range(random_lines.size() - 1)];
    bit [5:0] core = random_cores[$urandom_range(random_cores.size() - 1)];
    int roll = pick(1, 100);
    entry_t e;

    // Keep clear of sets whose unblock may be racing, so the model can follow which way was freed
    for (int i = 0; i < 8 && model.recently_acknowledged(line, now, 24); i++) begin
      line = random_lines[$urandom_range(random_lines.size() - 1)];
    end
    line[4:0] = 5'($urandom);
    if (model.retried.size() > 0 && pick(1, 100) <= resend_percent) begin
      request_t r = model.retried.pop_front();
      if (!model.recently_acknowledged(r.line, now, 24)) begin
        send(r.opcode, r.requester, r.line);
        return;
      end
      model.retried.push_back(r);
    end
    if (roll <= 45) begin
      send(REQ_GETS, core, line);
    end else if (roll <= 80) begin
      send(REQ_GETX, core, line);
    end else begin
      e = model.entry_of(line);
      if ((e.state == STATE_EM || e.state == STATE_O) && pick(1, 100) <= 80) core = e.owner;
      send(REQ_PUTM, core, line);
    end
  endtask

  task automatic random_traffic(int count, int max_gap);
    for (int i = 0; i < count && traffic_on; i++) begin
      random_request();
      if (max_gap > 0) cycles(pick(0, max_gap));
      while (send_queue.size() > 2 || model.outstanding() > 6) cycles(1);
    end
  endtask

  // Tests

  // Sustained requests, then sustained acknowledgments
  task automatic test_workload();
    bit [41:0] resident [4][$];
    bit [41:0] lines [$];
    bit [41:0] shared [$];
    bit [5:0] holders [$];
    longint window_start;
    longint window_end;
    longint count_start;
    longint figure;

    start_up();
    $display("[%0d] workload: setting up resident shared lines", now);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        resident[b].push_back(line_at(b, k * 13 + 1, 200 + k));
        lines.push_back(resident[b][k]);
      end
    end
    holders = {6'd1, 6'd2};
    make_shared(lines, holders);

    // Run the request phase
    $display("[%0d] workload: request phase", now);
    for (int i = 0; i < 3200; i++) begin
      bit [41:0] line = resident[i % 4][$urandom_range(15)];
      line[4:0] = 5'($urandom);
      send(REQ_GETS, 6'(pick(0, 15)), line);
    end
    cycles(400);
    window_start = now;
    count_start = accepted_total;
    cycles(2000);
    window_end = now;
    figure = (accepted_total - count_start) * 1000 / (window_end - window_start);
    $display("FIGURE requests_per_kcycle %0d", figure);
    if (figure < 990) model.fail($sformatf("request rate %0d per 1000 cycles, goal 990", figure));
    wait_idle();

    // Share lines in cluster format over four quadrants
    $display("[%0d] workload: setting up cluster-format lines", now);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 48; k++) shared.push_back(line_at(b, k * 5 + 3, 700 + k));
    end
    holders = {6'd0, 6'd16, 6'd32, 6'd48};
    make_shared(shared, holders);
    foreach (shared[i]) begin
      entry_t e = model.entry_of(shared[i]);
      if (!e.format || popcount64(expand_holders(e.format, e.sharers)) < 8) begin
        model.fail($sformatf("workload line %011h is not shared in cluster format over eight cores", shared[i]));
      end
    end
    $display("[%0d] workload: acknowledgment phase", now);
    ack_delay_min = 0;
    ack_delay_max = 0;
    foreach (shared[i]) send(REQ_GETX, 6'd60, shared[i]);
    while (ack_cycles_total == 0 || now - last_ack_edge > 1) cycles(1);
    ack_delay_min = 0;
    cycles(200);
    window_start = now;
    count_start = ack_cycles_total;
    cycles(2000);
    window_end = now;
    figure = (ack_cycles_total - count_start) * 1000 / (window_end - window_start);
    $display("FIGURE acks_per_kcycle %0d", figure);
    if (figure < 990) model.fail($sformatf("acknowledgment rate %0d per 1000 cycles, goal 990", figure));
    wait_idle();
    check_counters("workload");
  endtask

  // Uncontended latency of every kind of request
  task automatic timed(bit [1:0] opcode, bit [5:0] core, bit [41:0] line, string what);
    int earlier = model.latency_samples;
    send(opcode, core, line, 1'b1);
    wait_idle(30);
    $display("[%0d] latency: %-28s done, worst so far %0d cycles", now, what, model.max_latency);
    if (model.latency_samples != earlier + 1) model.fail($sformatf("latency: %s gave no timed answer", what));
  endtask

  task automatic test_latency();
    bit [41:0] a = line_at(0, 5, 11);
    bit [41:0] b = line_at(1, 6, 12);
    bit [41:0] c = line_at(2, 7, 13);
    bit [41:0] d = line_at(3, 8, 14);
    bit [41:0] fill [$];
    int result;

    // First request in the first cycle after the first credit
    rst_n = 1'b0;
    presetn = 1'b0;
    #60;
    send(REQ_GETS, 6'd3, a, 1'b1);
    rst_n = 1'b1;
    #3.1;
    presetn = 1'b1;
    wait_ready();
    wait_idle(30);
    if (model.latency_samples != 1) model.fail("latency: request after the first credit gave no timed answer");
    $display("[%0d] latency: first request after reset took %0d cycles", now, model.max_latency);

    timed(REQ_GETS, 6'd4, a, "GetS to EM (forward)");
    timed(REQ_GETS, 6'd5, a, "GetS to O (forward)");
    timed(REQ_PUTM, 6'd3, a, "PutM by the O owner");
    timed(REQ_GETS, 6'd6, a, "GetS to S");
    timed(REQ_GETX, 6'd7, a, "GetX to S (invalidate)");
    timed(REQ_GETX, 6'd8, b, "GetX miss");
    timed(REQ_GETX, 6'd9, b, "GetX to EM (forward)");
    timed(REQ_GETS, 6'd40, b, "GetS to EM, other quadrant");
    timed(REQ_GETX, 6'd9, b, "GetX by the O owner");
    timed(REQ_GETX, 6'd20, b, "GetX to EM in cluster format");
    timed(REQ_PUTM, 6'd20, b, "PutM by the EM owner");
    timed(REQ_PUTM, 6'd21, c, "PutM miss");

    // Retry a busy line
    timed(REQ_GETS, 6'd30, c, "GetS miss");
    hold_acks = 1'b1;
    timed(REQ_GETS, 6'd31, c, "GetS to EM, receipt held");
    timed(REQ_GETX, 6'd32, c, "GetX to a busy line");
    hold_acks = 1'b0;
    wait_idle(30);
    $display("[%0d] latency: busy line retried, worst so far %0d cycles", now, model.max_latency);

    // Miss in a full set
    for (int t = 0; t < 8; t++) fill.push_back(line_at(3, 8, 100 + t));
    foreach (fill[i]) send(REQ_GETS, 6'(10 + i), fill[i]);
    wait_idle(30);
    timed(REQ_GETS, 6'd50, d, "GetS miss in a full set (recall)");
    timed(REQ_GETS, 6'd50, d, "GetS retried after the recall");

    $display("FIGURE max_latency_cycles %0d", model.max_latency);
    if (model.max_latency > 15) model.fail($sformatf("latency %0d cycles, bound 15", model.max_latency));
    result = passthrough_cycles();
    $display("FIGURE passthrough_cycles %0d", result);
    check_counters("latency");
  endtask

  // rst_n alone in mid-traffic, with early and late egress credits
  task automatic test_reset_core();
    bit [41:0] lines [$];
    bit [31:0] value;
    longint received_before;
    int credits_held;
    bit [31:0] rdata;
    bit slverr;
    bit completed;

    start_up();
    apb_write(REG_IRQ_ENABLE, 0);
    apb_write(REG_SENSOR_INTERVAL, 32'd100);
    apb_write(REG_INJ_MASK_LO, 32'h1234_5678);
    random_pool(2, 10);

    // Reset the core in mid-traffic
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] reset_core: traffic before rst_n, round %0d", now, round);
      traffic_on = 1'b1;
      ack_delay_min = 1;
      ack_delay_max = 20;
      fork
        random_traffic(100000, 2);
        begin
          cycles(1500 + round * 333);
          early_pulses = 12;
          mesh_depth = 4;
          traffic_on = 1'b0;
          fork
            core_reset(round == 0 ? 400.0 : 50.0);
            if (round == 0) begin
              // Accesses while the core is in reset get pslverr and take no effect
              #(80.0);
              apb_write(REG_IRQ_ENABLE, 0, 1'b1);
              apb_read(REG_SENSOR_INTERVAL, value, 1'b1);
              apb_write(REG_MAINT, 32'h0000_0008, 1'b1);
              apb_write(REG_INJ_MASK_LO, 32'h5555_AAAA, 1'b1);
            end
          join
        end
      join
      $display("[%0d] reset_core: rst_n released, mesh reset too", now);

      // Send a request and a stray acknowledgment on the first credits
      send(REQ_GETS, 6'd33, line_at(round, 9, 77), 1'b1);
      begin
        ack_t a;
        a.number = 17;
        a.core = 6'd5;
        a.ready_edge = 0;
        a.stray = 1'b1;
        ack_queue.push_back(a);
      end
      wait_ready();
      if (req_credits_returned < 128 || first_req_credit_edge < 0) model.fail("reset_core: credits missing");
      if (first_ack_credit_edge != first_req_credit_edge) begin
        model.fail($sformatf("first acknowledgment credit at %0d, first request credit at %0d",
                             first_ack_credit_edge, first_req_credit_edge));
      end
      wait_idle(30);
      $display("[%0d] reset_core: first request answered after %0d cycles", now, model.max_latency);
      if (model.max_latency > 15) model.fail($sformatf("first request after rst_n took %0d cycles", model.max_latency));

      // Use only the credits returned after the first request credit
      received_before = messages_received;
      credits_held = int'(pulses_counted - messages_received);
      if (credits_held != 4) model.fail($sformatf("mesh holds %0d egress credits, expected 4", credits_held));
      hold_egress = 1'b1;
      for (int i = 0; i < 10; i++) send(REQ_GETS, 6'(i), line_at(i % 4, 40 + i, 5));
      cycles(300);
      if (messages_received - received_before != credits_held) begin
        model.fail($sformatf("%0d messages on %0d egress credits after rst_n", messages_received - received_before,
                             credits_held));
      end
      hold_egress = 1'b0;
      mesh_depth = 64;
      credit_pulses_due += 60;
      wait_idle();
      if (expected_drop_ack != 1) model.fail("reset_core: stray acknowledgment not sent");
      apb_expect(REG_DROP_ACK, 32'(expected_drop_ack), 32'hFFFF);
      apb_expect(REG_IRQ_ENABLE, 1);
      apb_expect(REG_SENSOR_INTERVAL, 0);
      apb_expect(REG_INJ_MASK_LO, 0);
      apb_expect(REG_STATUS, 32'hF1, 32'hF1);
      apb_write(REG_DROP_ACK, 0);
      expected_drop_ack = 0;
      model.max_latency = 0;
    end

    // Sweep single writes across the end of a core reset
    // The APB side sees the end of the reset two pclk edges late, so an access that starts in
    // that window must still either fail without effect or succeed in full.
    for (int offset = -5; offset <= 2; offset++) begin
      bit [31:0] written = 32'hA5C3_0000 | 32'(offset + 5);
      @(posedge pclk);
      fork
        begin
          #(1.5 + 0.6 * (offset + 5));
          rst_n = 1'b0;
          #(50.0);
          rst_n = 1'b1;
        end
        begin
          repeat (5 + offset) @(posedge pclk);
          apb_access(1'b1, REG_INJ_MASK_LO, written, rdata, slverr, completed);
        end
      join
      apb_read(REG_INJ_MASK_LO, value);
      if (!completed) model.fail($sformatf("write at offset %0d across the end of rst_n did not complete", offset));
      if (value !== (slverr ? 32'h0 : written)) begin
        model.fail($sformatf("write at offset %0d across the end of rst_n: pslverr %b, register reads %08h", offset,
                             slverr, value));
      end
    end
    $display("[%0d] reset_core: writes across the end of rst_n failed without effect or took effect", now);
    wait_ready();

    // Read STATUS across the end of the reset sweep
    // The banks leave reset together and sweep for the same 512 cycles, so their ready bits must
    // read alike. Ready rises 519 clk cycles after the 50 ns pulse ends, and a read takes STATUS
    // about 34 or 44 ns after it starts, one pclk cycle apart between simulators as the handshake's
    // synchronizers line up. The reads start from 15 clk cycles before to 15 after the time 38.5 ns
    // ahead of the rise, two cycles apart, so each simulator sees ready rise at least four trials
    // from either end. A read waits a whole number of pclk edges, so the pulse starts after the
    // first edge by what is left, 1 to 11 ns.
    begin
      int reads_ready = 0;
      int reads_waiting = 0;
      for (int trial = 0; trial < 16; trial++) begin
        real read_after = 50.0 + (519 + 2 * trial - 15) * period_ns - 38.5;
        int edges = int'($ceil((read_after + 1.0) / 10.0));
        @(posedge pclk);
        fork
          begin
            #(10.0 * edges - read_after);
            rst_n = 1'b0;
            #(50.0);
            rst_n = 1'b1;
          end
          begin
            repeat (edges) @(posedge pclk);
            apb_read(REG_STATUS, value);
            if (model.verbose) $display("[%0d] STATUS trial %0d reads %02h", now, trial, value[7:0]);
            if ((value[7:4] != 4'h0 && value[7:4] != 4'hF) || value[0] != &value[7:4]) begin
              model.fail($sformatf("STATUS %02h at trial %0d: bank ready bits differ", value[7:0], trial));
            end
            if (value[0]) reads_ready++;
            else reads_waiting++;
          end
        join
      end
      if (reads_ready == 0 || reads_waiting == 0) begin
        model.fail($sformatf("STATUS reads missed the end of the sweep: %0d ready, %0d waiting", reads_ready,
                             reads_waiting));
      end
      $display("[%0d] reset_core: STATUS read across the end of the sweep, %0d ready and %0d waiting", now,
               reads_ready, reads_waiting);
    end
    wait_ready();

    // Pulse rst_n for one clk edge while an access waits for the core, out of specification
    // The APB side misses so short a reset and keeps its request high. The core must refuse the
    // request with pslverr instead of hanging or replaying it.
    fork
      apb_access(1'b1, REG_SENSOR_INTERVAL, 32'd99, rdata, slverr, completed);
      begin
        repeat (4) @(posedge pclk);
        #(1.0);
        rst_n = 1'b0;
        #(1.5);
        rst_n = 1'b1;
      end
    join
    if (!completed || !slverr) begin
      model.fail($sformatf("access across a short rst_n pulse: completed %b pslverr %b, expected pslverr", completed,
                           slverr));
    end
    wait_ready();
    apb_expect(REG_SENSOR_INTERVAL, 0);
    $display("[%0d] reset_core: short rst_n pulse (out of specification) refused with pslverr", now);

    // Reset the core during an APB write
    fork
      apb_access(1'b1, REG_SENSOR_INTERVAL, 32'd55, rdata, slverr, completed);
      begin
        #(20.0);
        core_reset(50.0);
      end
    join
    if (!completed) model.fail("APB write across rst_n did not complete");
    wait_ready();
    apb_expect(REG_SENSOR_INTERVAL, 0);
    $display("[%0d] reset_core: access across rst_n completed", now);

    traffic_on = 1'b1;
    random_traffic(600, 2);
    traffic_on = 1'b0;
    wait_idle();
    probe_all(6'd62);
    check_counters("reset_core");
  endtask

  // presetn alone: in mid-traffic, during an access, and while MAINT waits for the sweep
  task automatic test_reset_apb();
    bit [31:0] value;
    bit [31:0] rdata;
    bit slverr;
    bit completed;

    start_up();
    apb_write(REG_IRQ_ENABLE, 0);
    apb_write(REG_SENSOR_INTERVAL, 32'd77);
    apb_write(REG_INJ_MASK_HI, 32'hA5A5_0F0F);
    random_pool(2, 10);

    // Reset the APB side in mid-traffic
    traffic_on = 1'b1;
    ack_delay_min = 1;
    ack_delay_max = 16;
    fork
      random_traffic(1500, 1);
      begin
        cycles(300);
        apb_reset(45.0);
        @(posedge pclk);
        apb_expect(REG_SENSOR_INTERVAL, 32'd77);
        apb_expect(REG_IRQ_ENABLE, 0);
        apb_expect(REG_INJ_MASK_HI, 32'hA5A5_0F0F);
        $display("[%0d] reset_apb: registers kept across presetn", now);
      end
    join
    traffic_on = 1'b0;
    wait_idle();

    // Cut writes with presetn, then access in the first cycle after it
    for (int trial = 0; trial < 6; trial++) begin
      bit [31:0] old_value;
      bit [31:0] new_value = 32'hC0DE_0000 | 32'(trial);
      apb_read(REG_INJ_MASK_LO, old_value);
      fork
        begin
          apb_access(1'b1, REG_INJ_MASK_LO, new_value, rdata, slverr, completed);
        end
        begin
          @(posedge pclk);
          #(10.0 * trial + 0.5);
          presetn = 1'b0;
          apb_abort = 1'b1;
        end
      join
      #(45.0);
      apb_abort = 1'b0;
      presetn = 1'b1;
      apb_read(REG_INJ_MASK_LO, value);
      if (value !== old_value && value !== new_value) begin
        model.fail($sformatf("write cut by presetn left %08h, expected %08h or %08h", value, old_value, new_value));
      end
      apb_expect(REG_ID, ID_VALUE);
    end
    $display("[%0d] reset_apb: writes cut by presetn took effect in full or not at all", now);

    // Reset the APB side while MAINT waits for the sweep
    fork
      core_reset(50.0);
      begin
        #(120.0);
        apb_access(1'b1, REG_MAINT, 32'h0000_1FFF, rdata, slverr, completed);
      end
      begin
        #(250.0);
        apb_abort = 1'b1;
        presetn = 1'b0;
        #(45.0);
        apb_abort = 1'b0;
        presetn = 1'b1;
      end
    join
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_IRQ_ENABLE, 1);
    apb_write(REG_INJ_MASK_LO, 32'h600D_F00D);
    apb_expect(REG_INJ_MASK_LO, 32'h600D_F00D);
    apb_expect(REG_SENSOR_INTERVAL, 0);
    wait_ready();
    apb_expect(REG_STATUS, 32'hF1, 32'hF1);
    $display("[%0d] reset_apb: reads after presetn during MAINT return their own data", now);

    // Access unmapped and read-only addresses
    apb_read(12'h02C, value, 1'b1);
    if (value != 0) model.fail($sformatf("unmapped read returned %08h", value));
    apb_write(12'h044, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'hFFC, value, 1'b1);
    apb_write(REG_ID, 32'h0, 1'b0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_OCCUPANCY, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_MAINT, 0);

    apb_sequences();

    traffic_on = 1'b1;
    random_traffic(400, 2);
    traffic_on = 1'b0;
    wait_idle();
    check_counters("reset_apb");
  endtask

  // Back-to-back transfers with psel held high, reads after writes, idle gaps and wait states
  task automatic apb_sequences();
    apb_transfer_t transfers [$];
    bit [41:0] lines [$];
    bit [5:0] holders [$];
    bit [31:0] value;
    int most_waits;
    real slow_periods [3] = '{4.9, 10.3, 27.7};
    realtime clk_rise;
    realtime clk_period;

    // Read the registers that the sequences start from
    apb_shadow.delete();
    apb_write(REG_SENSOR_INTERVAL, 0);
    apb_read(REG_IRQ_ENABLE, value);
    apb_shadow[REG_IRQ_ENABLE] = value & rw_mask(REG_IRQ_ENABLE);
    apb_read(REG_INJ_MASK_LO, value);
    apb_shadow[REG_INJ_MASK_LO] = value;
    apb_read(REG_INJ_MASK_HI, value);
    apb_shadow[REG_INJ_MASK_HI] = value;
    apb_read(REG_INJ_CTRL, value);
    apb_shadow[REG_INJ_CTRL] = value & rw_mask(REG_INJ_CTRL);
    apb_shadow[REG_SENSOR_INTERVAL] = 0;

    // Make the drop counters count
    extra_pulses = 3;
    send(REQ_RESERVED, 6'd9, line_at(1, 240, 5));
    send(REQ_RESERVED, 6'd9, line_at(2, 240, 5));
    cycles(60);
    wait_idle();
    if (expected_drop_credit != 3 || expected_drop_request != 2) begin
      model.fail($sformatf("apb: bench caused %0d credit and %0d request drops, expected 3 and 2",
                           expected_drop_credit, expected_drop_request));
    end

    // Run one train with psel held high from the first setup phase to the last access phase
    $display("[%0d] apb: back-to-back transfers with psel held high", now);
    transfers.push_back(shadow_write(REG_INJ_MASK_LO, 32'h1111_2222, 1));
    transfers.push_back(shadow_read(REG_INJ_MASK_LO, 0));
    transfers.push_back(shadow_write(REG_INJ_MASK_HI, 32'h3333_4444, 0));
    transfers.push_back(shadow_write(REG_INJ_MASK_LO, 32'h5555_6666, 0));
    transfers.push_back(shadow_read(REG_INJ_MASK_HI, 0));
    transfers.push_back(shadow_read(REG_INJ_MASK_LO, 0));
    transfers.push_back(make_transfer(1'b0, 12'h02C, '0, 0, '0, '1, 1'b1));
    transfers.push_back(make_transfer(1'b0, REG_ID, '0, 0, ID_VALUE));
    transfers.push_back(make_transfer(1'b1, 12'h044, 32'hFFFF_FFFF, 0, '0, '1, 1'b1));
    transfers.push_back(shadow_read(REG_INJ_MASK_LO, 0));
    transfers.push_back(make_transfer(1'b1, REG_ID, 32'h0, 0));
    transfers.push_back(make_transfer(1'b0, REG_ID, '0, 0, ID_VALUE));
    transfers.push_back(make_transfer(1'b0, REG_DROP_CREDIT, '0, 0, 32'd3, 32'hFFFF));
    transfers.push_back(make_transfer(1'b1, REG_DROP_CREDIT, 32'd0, 0));
    transfers.push_back(make_transfer(1'b0, REG_DROP_CREDIT, '0, 0, 32'd0, 32'hFFFF));
    transfers.push_back(make_transfer(1'b0, REG_DROP_REQUEST, '0, 0, 32'd2, 32'hFFFF));
    transfers.push_back(make_transfer(1'b1, REG_DROP_REQUEST, 32'hFFFF_FFFF, 0));
    transfers.push_back(make_transfer(1'b0, REG_DROP_REQUEST, '0, 0, 32'd0, 32'hFFFF));
    transfers.push_back(shadow_write(REG_IRQ_ENABLE, 32'h0, 0));
    transfers.push_back(shadow_read(REG_IRQ_ENABLE, 0));
    transfers.push_back(shadow_write(REG_IRQ_ENABLE, 32'h1, 0));
    transfers.push_back(shadow_read(REG_IRQ_ENABLE, 0));
    transfers.push_back(make_transfer(1'b1, REG_STATUS, 32'h0, 0));
    transfers.push_back(make_transfer(1'b0, REG_STATUS, '0, 0, 32'hF1, 32'hF1));
    transfers.push_back(make_transfer(1'b1, REG_MAINT, (3 << 11) | (250 << 3) | 5, 0));
    transfers.push_back(make_transfer(1'b0, REG_MAINT, '0, 0, '0));
    transfers.push_back(shadow_write(REG_INJ_CTRL, 32'h2, 0));
    transfers.push_back(shadow_write(REG_INJ_MASK_HI, 32'h0, 0));
    transfers.push_back(shadow_read(REG_INJ_CTRL, 0));
    transfers.push_back(shadow_read(REG_INJ_MASK_HI, 0));
    model.maintain(3, 250, 5);
    apb_run(transfers, "apb back-to-back", most_waits);
    expected_drop_credit = 0;
    expected_drop_request = 0;
    $display("[%0d] apb: %0d back-to-back transfers done, at most %0d wait states", now, transfers.size() - 1,
             most_waits);

    // Run random trains with idle gaps of 0 to 7 pclk cycles alongside traffic
    $display("[%0d] apb: random transfers with idle gaps, traffic running", now);
    traffic_on = 1'b1;
    fork
      random_traffic(100000, 2);
      begin
        for (int round = 0; round < 3; round++) begin
          transfers.delete();
          random_transfers(transfers, 40, 7);
          apb_run(transfers, $sformatf("apb random %0d", round), most_waits);
        end
        traffic_on = 1'b0;
      end
    join
    wait_idle();

    // Free a full set with MAINT writes, with bank 2 idle and then taking a request every second cycle
    // Each freed line must miss again, so a write that took no effect shows as a forward.
    lines.delete();
    for (int k = 0; k < 4; k++) lines.push_back(line_at(2, 230 + k, 40 + k));
    holders = {6'd1, 6'd2};
    make_shared(lines, holders);
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < 8; w++) send(REQ_GETS, 6'(4 + round), line_at(2, 251, 60 + w));
      wait_idle();
      transfers.delete();
      for (int w = 0; w < 8; w++) begin
        transfers.push_back(make_transfer(1'b1, REG_MAINT, (2 << 11) | (251 << 3) | w, (w % 2) ? 0 : 2));
        transfers.push_back(make_transfer(1'b0, REG_MAINT, '0, 0, '0));
        model.maintain(2, 251, w);
      end
      if (round == 1) begin
        for (int i = 0; i < 400; i++) send(REQ_GETS, 6'(8 + i % 8), lines[i % 4]);
        cycles(20);
      end
      apb_run(transfers, round ? "apb MAINT busy bank" : "apb MAINT idle", most_waits);
      wait_idle();
      for (int w = 0; w < 8; w++) send(REQ_GETS, 6'(6 + round), line_at(2, 251, 60 + w));
      wait_idle();
      $display("[%0d] apb: MAINT freed 8 ways with bank 2 %s, at most %0d wait states", now, round ? "busy" : "idle",
               most_waits);
    end

    // Slow the core clock so that every transfer waits longer for the core side
    foreach (slow_periods[i]) begin
      period_ns = slow_periods[i];
      cycles(4);
      transfers.delete();
      random_transfers(transfers, 30, 4);
      apb_run(transfers, $sformatf("apb clk %0.1f ns", slow_periods[i]), most_waits);
      $display("[%0d] apb: clk at %0.1f ns, at most %0d wait states", now, slow_periods[i], most_waits);
    end

    // Return to the run's own period and measure it between two clk edges
    period_ns = run_period_ns;
    cycles(4);
    clk_rise = $realtime;
    @(posedge clk);
    clk_period = $realtime - clk_rise;
    if (clk_period < run_period_ns - 0.001 || clk_period > run_period_ns + 0.001) begin
      model.fail($sformatf("apb: clk period %0.3f ns after the slow-clock trials, the run's is %0.3f ns", clk_period,
                           run_period_ns));
    end

    // Leave the registers as the rest of the run expects them
    apb_write(REG_SENSOR_INTERVAL, 0);
    apb_write(REG_INJ_CTRL, 0);
    $display("[%0d] apb: %0d transfers checked, %0d back-to-back, %0d reads right after a write, %0d to %0d wait states",
             now, apb_transfers_run, apb_back_to_back, apb_read_after_write, apb_wait_min, apb_wait_max);
    $display("FIGURE apb_back_to_back_transfers %0d", apb_back_to_back);
    $display("FIGURE apb_max_wait_states %0d", apb_wait_max);
  endtask

  // Full-set recalls at full rate over four banks
  task automatic test_recall();
    bit [41:0] lines [$];
    bit [41:0] victims [4][$];
    bit [41:0] extra [$];
    bit [5:0] holders [$];
    bit [41:0] wide;

    start_up();
    ack_delay_min = 4;
    ack_delay_max = 30;

    // Fill one set in every bank, then miss at one per cycle
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 8; t++) lines.push_back(line_at(b, 33, 300 + t));
    end
    foreach (lines[i]) send(REQ_GETS, 6'(i % 16), lines[i]);
    wait_idle();
    $display("[%0d] recall: sets full, missing at full rate", now);
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < 8; t++) begin
        for (int b = 0; b < 4; b++) send(t % 2 ? REQ_GETX : REQ_GETS, 6'(20 + t), line_at(b, 33, 400 + t + 8 * round));
      end
      wait_idle();
    end

    // Send the retried requests again
    while (model.retried.size() > 0) begin
      request_t r = model.retried.pop_front();
      send(r.opcode, r.requester, r.line);
    end
    wait_idle();
    $display("[%0d] recall: retried requests done", now);

    // Recall a victim held only by the requester
    lines.delete();
    for (int t = 0; t < 8; t++) lines.push_back(line_at(1, 90, 500 + t));
    foreach (lines[i]) send(REQ_GETS, 6'd7, lines[i]);
    wait_idle();
    send(REQ_GETS, 6'd7, line_at(1, 90, 520));
    wait_idle();
    send(REQ_GETS, 6'd7, line_at(1, 90, 520));
    wait_idle();
    $display("[%0d] recall: victim held only by the requester", now);

    // Recall a victim with 64 holders
    wide = line_at(2, 91, 600);
    holders.delete();
    for (int k = 0; k < 16; k++) holders.push_back(6'(4 * k + (k % 4)));
    lines.delete();
    lines.push_back(wide);
    make_shared(lines, holders);
    lines.delete();
    for (int t = 1; t < 8; t++) lines.push_back(line_at(2, 91, 600 + t));
    foreach (lines[i]) send(REQ_GETS, 6'd9, lines[i]);
    wait_idle();
    send(REQ_GETS, 6'd9, line_at(2, 91, 640));
    wait_idle();
    send(REQ_GETS, 6'd9, line_at(2, 91, 641));
    wait_idle();
    $display("[%0d] recall: victim with every core as holder", now);

    // Follow a write of every way at once with requests to the same line
    // Each group reaches its bank at one per cycle, so every lookup after the first sees the
    // update before it is written.
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 4; b++) begin
        bit [41:0] line = line_at(b, 150 + b, 900 + w);
        send(REQ_GETS, 6'(2 * w), line);
        send(REQ_GETX, 6'(2 * w), line);
        send(REQ_GETS, 6'(40 + w), line);
        send(REQ_GETS, 6'(20 + w), line);
      end
      wait_idle();
    end
    $display("[%0d] recall: back-to-back requests to one line in every way done", now);

    // Stream same-set requests over three banks
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 30; i++) begin
        int b = i % 3;
        send(i % 5 == 0 ? REQ_GETX : REQ_GETS, 6'(pick(0, 63)), line_at(b, 120 + (round % 2), 700 + pick(0, 11)));
      end
      wait_idle();
    end
    $display("[%0d] recall: same-set stream over three banks done", now);
    probe_all(6'd61);
    model.check_consistency();
    check_counters("recall");
  endtask

  // Egress credits withheld, table full, drain races, completion under full-rate requests
  task automatic test_backpressure();
    bit [41:0] shared [$];
    bit [41:0] resident [4][$];
    bit [41:0] all_resident [$];
    bit [5:0] holders [$];
    bit [31:0] value;
    longint acks_before;
    longint credits_before;
    longint wait_start;
    int completion_wait;
    longint received_before;
    int grant_banks [3] = '{0, 2, 3};
    int held_requests;
    int held_messages;
    int credits_held;
    int delayed_offset;
    int first_seen;
    int last_retried;

    start_up();
    ack_delay_min = 1;
    ack_delay_max = 4;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 24; k++) shared.push_back(line_at(b, k * 9 + 2, 900 + k));
      for (int k = 0; k < 8; k++) begin
        resident[b].push_back(line_at(b, k * 9 + 5, 950 + k));
        all_resident.push_back(resident[b][k]);
      end
    end
    holders = {6'd0, 6'd17, 6'd34, 6'd51};
    make_shared(shared, holders);
    holders = {6'd1, 6'd2};
    make_shared(all_resident, holders);

    // Hold acknowledgments, then withhold egress credits
    $display("[%0d] backpressure: filling the table with egress credits withheld", now);
    hold_acks = 1'b1;
    for (int i = 0; i < 20; i++) send(REQ_GETX, 6'd60, shared[i]);
    wait_for_messages(20, 2000);
    hold_egress = 1'b1;
    for (int i = 0; i < 60; i++) send(REQ_GETS, 6'(3 + i % 10), resident[i % 4][(i / 4) % 8]);
    for (int i = 20; i < 96; i++) send(REQ_GETX, 6'd61, shared[i]);
    for (int i = 0; i < 20; i++) send(REQ_GETS, 6'd5, shared[i]);
    for (int i = 0; i < 200; i++) send(REQ_GETS, 6'(3 + i % 10), resident[i % 4][(i / 4) % 8]);
    cycles(800);
    apb_read(REG_OCCUPANCY, value);
    $display("[%0d] backpressure: occupancy table %0d request %0d egress %0d", now, value[7:0], value[15:8],
             value[23:16]);
    if (value[7:0] != 32) model.fail($sformatf("transaction table holds %0d entries, expected 32", value[7:0]));

    // Deliver every owed acknowledgment while credits stay withheld
    acks_before = acks_sent;
    credits_before = ack_credits_returned;
    hold_acks = 1'b0;
    wait_start = now;
    while (ack_queue.size() > 0 && now - wait_start < 4000) cycles(1);
    cycles(100);
    if (ack_queue.size() > 0) begin
      model.fail($sformatf("%0d acknowledgments not taken while egress credits are withheld", ack_queue.size()));
    end
    if (ack_credits_returned - credits_before != acks_sent - acks_before) begin
      model.fail($sformatf("%0d acknowledgments sent, %0d credits returned with egress credits withheld",
                           acks_sent - acks_before, ack_credits_returned - credits_before));
    end
    $display("[%0d] backpressure: %0d acknowledgments taken while egress stalled", now, acks_sent - acks_before);
    cycles(800);
    apb_read(REG_OCCUPANCY, value);
    $display("[%0d] backpressure: occupancy table %0d request %0d egress %0d", now, value[7:0], value[15:8],
             value[23:16]);
    if (value[7:0] != 32) model.fail($sformatf("transaction table holds %0d entries, expected 32", value[7:0]));
    hold_egress = 1'b0;
    wait_idle(60, 100000);
    $display("[%0d] backpressure: drained", now);

    // Sweep request gaps across the drain of both queues
    for (int gap = 0; gap < 14; gap++) begin
      for (int i = 0; i < 6; i++) send(REQ_GETS, 6'(4 + i), resident[1][i]);
      send(REQ_GETX, 6'd62, resident[1][gap % 8]);
      cycles(gap);
      send(REQ_GETS, 6'd12, resident[1][(gap + 1) % 8]);
      hold_egress = 1'b1;
      cycles(6 + gap);
      hold_egress = 1'b0;
      send(REQ_GETS, 6'd13, resident[1][(gap + 3) % 8]);
      cycles(gap % 5);
      send(REQ_GETS, 6'd14, resident[1][gap % 8]);
      wait_idle(30);
    end
    $display("[%0d] backpressure: drain races done", now);

    // Race the drain with a single egress credit, so the stage waits and the queue empties often
    set_mesh_depth(1);
    free_delay_max = 3;
    for (int i = 0; i < 400; i++) begin
      send(REQ_GETS, 6'(4 + i % 10), resident[2][pick(0, 7)]);
      cycles(pick(0, 9));
    end
    wait_idle(60, 100000);
    set_mesh_depth(64);
    free_delay_max = 0;
    $display("[%0d] backpressure: drain races with one egress credit done", now);

    // Hold the next lookup while a completion keeps its egress entry and fewer than three are free
    // The first fill has no transaction open and gives the number of messages at which lookups stop.
    // The second keeps one completion entry reserved and must stop one message earlier.
    for (int open = 0; open < 2; open++) begin
      if (open) $display("[%0d] backpressure: egress queue filled with egress credits withheld, a completion held", now);
      else $display("[%0d] backpressure: egress queue filled with egress credits withheld, no transaction open", now);
      cycles(100);
      if (pulses_counted - messages_received != 64) begin
        model.fail($sformatf("slice holds %0d egress credits before the fill, expected 64",
                             pulses_counted - messages_received));
      end
      hold_acks = 1'b1;
      acks_before = acks_sent;
      if (open) begin
        send(REQ_GETX, 6'd62, shared[94]);
        wait_for_messages(1, 500);
      end
      hold_egress = 1'b1;
      received_before = messages_received;
      credits_held = int'(pulses_counted + credit_pulses_due + free_edges.size() - messages_received);
      for (int i = 0; i < 220; i++) send(REQ_GETS, 6'(3 + i % 12), resident[grant_banks[i % 3]][(i / 3) % 8]);
      cycles(600);
      apb_read(REG_OCCUPANCY, value);
      $display("[%0d] backpressure: occupancy table %0d request %0d egress %0d, %0d messages sent", now, value[7:0],
               value[15:8], value[23:16], messages_received - received_before);
      if (messages_received - received_before != credits_held) begin
        model.fail($sformatf("%0d messages on %0d egress credits", messages_received - received_before, credits_held));
      end
      if (value[7:0] != 8'(open) || value[23:16] < 8'd125 || value[15:8] == 0) begin
        model.fail($sformatf("fill: table %0d, egress %0d, request queue %0d; expected %0d, at least 125 and some held",
                             value[7:0], value[23:16], value[15:8], open));
      end
      if (open && value[23:16] != held_messages - 1) begin
        model.fail($sformatf("lookups stopped at %0d egress entries with a completion held, %0d without",
                             value[23:16], held_messages));
      end
      held_requests = value[15:8];
      held_messages = value[23:16];
      cycles(200);
      apb_expect(REG_OCCUPANCY, value, 32'hFF_FFFF);

      // Let the completion into its entry while credits stay withheld
      if (open) begin
        credits_before = ack_credits_returned;
        hold_acks = 1'b0;
        cycles(300);
        apb_read(REG_OCCUPANCY, value);
        $display("[%0d] backpressure: after the last acknowledgment, table %0d request %0d egress %0d", now,
                 value[7:0], value[15:8], value[23:16]);
        if (acks_sent == acks_before || ack_credits_returned - credits_before != acks_sent - acks_before) begin
          model.fail($sformatf("held completion: %0d acknowledgments sent, %0d credits returned",
                               acks_sent - acks_before, ack_credits_returned - credits_before));
        end
        if (value[7:0] != 0 || value[23:16] != held_messages + 1 || value[15:8] != held_requests) begin
          model.fail($sformatf("held completion: table %0d, egress %0d, request queue %0d; expected 0, %0d and %0d",
                               value[7:0], value[23:16], value[15:8], held_messages + 1, held_requests));
        end
        if (messages_received - received_before != credits_held) begin
          model.fail("held completion: message sent without a credit");
        end
      end
      hold_acks = 1'b0;
      hold_egress = 1'b0;
      wait_idle(60, 100000);
      $display("[%0d] backpressure: held lookups issued once credits returned", now);
    end

    // Complete a transaction in the cycle in which a lookup to another bank may issue
    // Each trial moves the other bank's request one cycle against the completing acknowledgment,
    // and sends a request to the completed line one cycle behind it.
    // Mark an offset not yet found with 99, outside the sweep
    delayed_offset = 99;
    first_seen = 99;
    last_retried = -99;
    for (int offset = -3; offset <= 12; offset++) begin
      bit [41:0] line = line_at(0, 200 + offset, 1300);
      bit [41:0] other = line_at(1, 200 + offset, 1300);
      longint release_edge;
      int retried_before;
      send(REQ_GETX, 6'd20, line);
      wait_idle(30);
      hold_acks = 1'b1;
      send(REQ_GETX, 6'd21, line);
      wait_for_messages(1, 200);
      cycles(30);
      release_edge = now + 10;
      foreach (ack_queue[i]) ack_queue[i].ready_edge = release_edge;
      hold_acks = 1'b0;
      retried_before = model.retried.size();
      send(REQ_GETS, 6'd22, other, 1'b1, release_edge + offset);
      send(REQ_GETS, 6'd23, line, 1'b0, release_edge + offset + 1);
      wait_idle(30);
      if (model.verbose) begin
        $display("[%0d] unblock trial %0d: latency %0d, %s", now, offset, model.last_latency,
                 model.retried.size() > retried_before ? "Retry" : "unblock seen");
      end
      if (model.last_latency > 9) begin
        if (model.last_latency > 10 || delayed_offset != 99) begin
          model.fail($sformatf("unblock trial %0d: lookup to another bank took %0d cycles", offset,
                               model.last_latency));
        end
        delayed_offset = offset;
      end
      if (model.retried.size() > retried_before) last_retried = offset;
      else if (first_seen == 99) first_seen = offset;
    end
    $display("[%0d] backpressure: unblock sweep, lookup delayed at offset %0d, line seen unblocked from offset %0d",
             now, delayed_offset, first_seen);
    if (delayed_offset == 99 || first_seen != delayed_offset - 1 || last_retried >= first_seen) begin
      model.fail($sformatf("unblock sweep: lookup delayed at offset %0d, unblock seen from %0d, last Retry at %0d",
                           delayed_offset, first_seen, last_retried));
    end

    // Complete a transaction under full-rate requests
    hold_acks = 1'b1;
    send(REQ_GETX, 6'd63, shared[95]);
    wait_for_messages(1, 500);
    for (int i = 0; i < 1200; i++) send(REQ_GETS, 6'(3 + i % 12), resident[i % 4][(i / 4) % 8]);
    cycles(300);
    hold_acks = 1'b0;
    wait_start = now;
    completion_wait = -1;
    while (completion_wait < 0 && now - wait_start < 3000) begin
      cycles(1);
      foreach (model.txns[i]) begin
        if (model.txns[i].requester == 6'd63 && model.txns[i].line == shared[95] && model.txns[i].completion_seen)
          completion_wait = int'(model.txns[i].completion_edge - model.txns[i].last_ack_edge);
      end
    end
    if (completion_wait < 0) completion_wait = 3000;
    $display("FIGURE completion_wait_cycles %0d", completion_wait);
    if (completion_wait > 64) model.fail($sformatf("completion waited %0d cycles under full-rate requests",
                                                     completion_wait));
    wait_idle(60, 100000);
    check_counters("backpressure");
  endtask

  // Transaction table, request queue and egress queue filled together over four banks
  bit fill_watch = 1'b0;
  int fill_peak_transactions = 0;
  int fill_peak_request_queue = 0;
  longint fill_stall_cycles = 0;

  // Follow the table's use, the request queue and egress stalls from the ports, once a cycle
  task automatic fill_monitor();
    while (fill_watch) begin
      int open = model.open_transactions();
      @(posedge clk);
      if (open > fill_peak_transactions) fill_peak_transactions = open;
      if (open > 32) model.fail($sformatf("fill: %0d transactions open, more than the table's 32", open));
      if (128 - req_credits > fill_peak_request_queue) fill_peak_request_queue = 128 - req_credits;
      if (pulses_mature == messages_received && model.outstanding() > 0) fill_stall_cycles++;
    end
  endtask

  // Wait until no request credit has come back for the given number of cycles
  task automatic wait_request_stall(int quiet, int limit, string where);
    longint start = now;
    while (now - last_req_credit_edge <= quiet && now - start < limit) cycles(1);
    if (now - last_req_credit_edge <= quiet) begin
      model.fail($sformatf("%s: request credits still returning after %0d cycles", where, limit));
    end
  endtask

  // Unanswered requests of one bank that have left the request queue, which holds the newest ones sent
  function automatic int held_past_queue(int bank);
    int total = 0;
    longint newest = accepted_total - (128 - req_credits);
    foreach (model.pending[bank][i]) begin
      if (model.pending[bank][i].id <= newest) total++;
    end
    return total;
  endfunction

  // Return egress credits one at a time, each releasing exactly one message
  task automatic trickle_credits(int count, string where);
    longint received_before = messages_received;
    for (int k = 1; k <= count; k++) begin
      held_entries--;
      free_edges.push_back(now);
      cycles(16);
      if (messages_received - received_before != k) begin
        model.fail($sformatf("%s: %0d messages on %0d returned egress credits", where,
                             messages_received - received_before, k));
      end
    end
  endtask

  task automatic test_fill();
    bit [41:0] shared [4][$];
    bit [41:0] owned [4][$];
    bit [41:0] filler [4][$];
    bit [41:0] lines [$];
    bit [5:0] holders [$];
    bit [31:0] value;
    longint received_before;
    longint acks_before;
    longint credits_before;
    int bank_held [4];
    int request_held;
    int held_low;
    int held_high;
    int egress_held;
    int egress_peak = 0;

    start_up();
    ack_delay_min = 1;
    ack_delay_max = 12;

    // Set up lines in every bank: shared pairs to invalidate, owned lines to forward, shared lines to grant
    $display("[%0d] fill: setting up lines in four banks", now);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 5; k++) shared[b].push_back(line_at(b, 10 + 7 * k + b, 2000 + k));
      for (int k = 0; k < 4; k++) owned[b].push_back(line_at(b, 60 + 7 * k + b, 2100 + k));
      for (int k = 0; k < 4; k++) filler[b].push_back(line_at(b, 110 + 7 * k + b, 2200 + k));
    end
    for (int b = 0; b < 4; b++) lines = {lines, shared[b], filler[b]};
    holders = {6'd1, 6'd2, 6'd3};
    make_shared(lines, holders);
    for (int b = 0; b < 4; b++) begin
      foreach (owned[b][k]) send(REQ_GETS, 6'd5, owned[b][k]);
    end
    wait_idle();

    fill_peak_transactions = 0;
    fill_peak_request_queue = 0;
    fill_stall_cycles = 0;
    fill_watch = 1'b1;
    fork
      fill_monitor();
    join_none

    // Open 32 transactions with acknowledgments held and egress credits withheld
    // Each request of this run gives exactly one message, so the slice's 64 egress credits cover these.
    $display("[%0d] fill: opening 32 transactions with acknowledgments held", now);
    hold_acks = 1'b1;
    hold_egress = 1'b1;
    received_before = messages_received;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 4; b++) send(REQ_GETX, 6'd20 + 6'(b), shared[b][k]);
      for (int b = 0; b < 4; b++) send(k < 2 ? REQ_GETS : REQ_GETX, 6'd24 + 6'(b), owned[b][k]);
    end

    // Four more transactions and 400 grants must wait for a free entry
    for (int b = 0; b < 4; b++) send(REQ_GETX, 6'd28 + 6'(b), shared[b][4]);
    for (int i = 0; i < 400; i++) send(REQ_GETS, 6'(8 + (i / 4) % 8), filler[i % 4][(i / 16) % 4]);
    wait_for_messages(32, 2000);
    cycles(600);
    wait_request_stall(300, 2000, "fill, table full");

    // Check the table full, the request queue full and what waits past it in each bank
    if (messages_received - received_before != 32) begin
      model.fail($sformatf("fill: %0d messages with the table full, expected the 32 of its transactions",
                           messages_received - received_before));
    end
    if (model.open_transactions() != 32) begin
      model.fail($sformatf("fill: %0d transactions open, expected 32", model.open_transactions()));
    end
    if (req_credits != 0) model.fail($sformatf("fill: %0d request credits held with the table full", req_credits));
    request_held = 128 - req_credits;
    foreach (bank_held[b]) bank_held[b] = held_past_queue(b);
    $display("[%0d] fill: table full, %0d transactions open, %0d requests in the request queue, %0d %0d %0d %0d past it",
             now, model.open_transactions(), request_held, bank_held[0], bank_held[1], bank_held[2], bank_held[3]);
    apb_read(REG_OCCUPANCY, value);
    $display("[%0d] fill: OCCUPANCY reads table %0d request %0d egress %0d", now, value[7:0], value[15:8],
             value[23:16]);
    if (value[7:0] != 32 || value[15:8] != 8'(request_held)) begin
      model.fail($sformatf("fill: OCCUPANCY table %0d request %0d, expected 32 and %0d", value[7:0], value[15:8],
                           request_held));
    end

    // Release the acknowledgments with egress credits still withheld
    // The table drains through completions, and the lookups that follow fill the egress queue.
    $display("[%0d] fill: acknowledgments released, egress credits still withheld", now);
    acks_before = acks_sent;
    credits_before = ack_credits_returned;
    hold_acks = 1'b0;
    cycles(1000);
    wait_request_stall(300, 3000, "fill, egress queue full");
    if (ack_credits_returned - credits_before != acks_sent - acks_before || ack_queue.size() > 0) begin
      model.fail($sformatf("fill: %0d acknowledgments sent, %0d credits returned, %0d waiting with egress stalled",
                           acks_sent - acks_before, ack_credits_returned - credits_before, ack_queue.size()));
    end
    if (pulses_counted != messages_received) begin
      model.fail($sformatf("fill: slice holds %0d egress credits with lookups stopped",
                           pulses_counted - messages_received));
    end
    if (req_credits != 0) model.fail($sformatf("fill: %0d request credits held with egress full", req_credits));

    // Bound the messages held from the requests past the request queue
    // A bank queue holds at most what it held with the table full, and at least nothing.
    request_held = 128 - req_credits;
    held_low = model.completions_owed();
    held_high = model.completions_owed();
    for (int b = 0; b < 4; b++) begin
      int past = held_past_queue(b);
      held_low += (past > bank_held[b]) ? past - bank_held[b] : 0;
      held_high += past;
    end
    apb_read(REG_OCCUPANCY, value);
    $display("[%0d] fill: egress stalled, %0d requests in the request queue, %0d to %0d messages held", now,
             request_held, held_low, held_high);
    $display("[%0d] fill: OCCUPANCY reads table %0d request %0d egress %0d", now, value[7:0], value[15:8],
             value[23:16]);
    if (held_high < 126) begin
      model.fail($sformatf("fill: lookups stopped with at most %0d messages held, fewer than 126", held_high));
    end
    trickle_credits(8, "fill, four banks");

    // Release every credit and drain
    $display("[%0d] fill: egress credits released", now);
    hold_egress = 1'b0;
    wait_idle(60, 100000);

    // Fill the egress queue from one bank at a time, so the one bank queue past the request queue is full
    for (int b = 0; b < 4; b++) begin
      $display("[%0d] fill: egress queue filled from bank %0d with egress credits withheld", now, b);
      cycles(20);
      if (pulses_counted - messages_received != 64) begin
        model.fail($sformatf("fill: slice holds %0d egress credits before the fill, expected 64",
                             pulses_counted - messages_received));
      end
      hold_egress = 1'b1;
      for (int i = 0; i < 360; i++) send(REQ_GETS, 6'(8 + i % 8), filler[b][i % 4]);
      wait_for_messages(64, 2000);
      wait_request_stall(300, 3000, "fill, one bank");
      if (req_credits != 0) model.fail($sformatf("fill: %0d request credits held with egress full", req_credits));
      if (pulses_counted != messages_received) model.fail("fill: egress credits left with lookups stopped");
      egress_held = held_past_queue(b) - bank_held[b] + model.completions_owed();
      apb_read(REG_OCCUPANCY, value);
      $display("[%0d] fill: bank %0d, %0d requests in the request queue, %0d past it, %0d messages held", now, b,
               128 - req_credits, bank_held[b], egress_held);
      $display("[%0d] fill: OCCUPANCY reads table %0d request %0d egress %0d", now, value[7:0], value[15:8],
               value[23:16]);
      if (egress_held < 126) begin
        model.fail($sformatf("fill: lookups stopped with %0d messages held, fewer than 126", egress_held));
      end
      if (egress_held > egress_peak) egress_peak = egress_held;
      trickle_credits(4, $sformatf("fill, bank %0d", b));
      hold_egress = 1'b0;
      wait_idle(60, 100000);
    end
    fill_watch = 1'b0;
    cycles(2);

    $display("FIGURE fill_peak_transactions %0d", fill_peak_transactions);
    $display("FIGURE fill_peak_request_queue %0d", fill_peak_request_queue);
    $display("FIGURE fill_peak_egress_messages %0d", egress_peak);
    $display("FIGURE fill_egress_stall_cycles %0d", fill_stall_cycles);
    if (fill_peak_transactions != 32) begin
      model.fail($sformatf("fill: at most %0d transactions open", fill_peak_transactions));
    end
    if (fill_peak_request_queue != 128) begin
      model.fail($sformatf("fill: request queue reached %0d entries", fill_peak_request_queue));
    end
    probe_all(6'd58);
    model.check_consistency();
    check_counters("fill");
  endtask

  task automatic wait_for_messages(int count, int limit);
    longint target = messages_received + count;
    longint start = now;
    while (messages_received < target && now - start < limit) cycles(1);
    if (messages_received < target) model.fail($sformatf("only %0d of %0d messages after %0d cycles",
                                                          count - (target - messages_received), count, limit));
  endtask

  // Injected errors, uncorrectable ways, MAINT
  task automatic arm_injection(int bank, bit [63:0] mask);
    apb_write(REG_INJ_MASK_LO, mask[31:0]);
    apb_write(REG_INJ_MASK_HI, mask[63:32]);
    apb_write(REG_INJ_CTRL, 32'h100 | 32'(bank));
    model.inject_armed[bank] = 1'b1;
    model.inject_bits[bank] = popcount64(mask);
  endtask

  // Pseudo-LRU word errors through the SRAM backdoor

  // Flip bits of one set's pseudo-LRU word in all four banks
  // Call it with the slice idle, because the model applies the flip between two lookups.
  task automatic flip_lru(int set_index, bit [11:0] bits);
    fakeram7_256x32_backdoor::flip(8'(set_index), 32'(bits));
    model.flip_lru(set_index, bits);
    cycles(2);
  endtask

  // Compare ERR_LRU with the model, and the model with the case's own count
  task automatic expect_lru_count(string where, int count);
    bit [31:0] value;
    apb_read(REG_ERR_LRU, value);
    if (model.err_lru != count) begin
      model.fail($sformatf("%s: the model counts %0d pseudo-LRU errors, the case %0d", where, model.err_lru, count));
    end
    if (value[15:0] != 16'(model.err_lru)) begin
      model.fail($sformatf("%s: ERR_LRU reads %0d, expected %0d", where, value[15:0], model.err_lru));
    end
  endtask

  // Fill one set in every bank, one core a way
  task automatic lru_fill(int set_index, int tag);
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < 4; b++) send(REQ_GETS, 6'(32 + w), line_at(b, set_index, tag + w));
    end
    wait_idle();
  endtask

  // Miss in the full set of every bank, then send the retried requests again
  task automatic lru_miss(int set_index, int tag, bit [5:0] core);
    model.retried.delete();
    for (int b = 0; b < 4; b++) send(REQ_GETS, core, line_at(b, set_index, tag));
    wait_idle();
    while (model.retried.size() > 0) begin
      request_t r = model.retried.pop_front();
      send(r.opcode, r.requester, r.line);
    end
    wait_idle();
  endtask

  // Report the victims that the model expects for the next miss
  task automatic lru_show(string where, int set_index, bit [11:0] bits);
    string text = "";
    string kind;
    for (int b = 0; b < 4; b++) begin
      set_t value = model.hyps[b][set_index][0];
      kind = lru_word_bad(value) ? "uncorrectable" : "corrected";
      text = {text, $sformatf(", bank %0d %s, victim %0d", b, kind, lru_victim(lru_read(value)))};
    end
    $display("[%0d] %s: flipped %012b%s", now, where, bits, text);
  endtask

  // Uncorrectable words: read as zero and counted at every lookup until one writes an entry
  task automatic lru_uncorrectable_cases(int set_index);
    bit [11:0] masks [$];
    int tag = 1100;
    int count = model.err_lru;
    int telling = 0;

    // Flip every position twice in a pair, then three bits with odd parity and a syndrome of 12 to 15
    for (int p = 0; p < 12; p++) masks.push_back((12'd1 << p) | (12'd1 << ((p + 5) % 12)));
    for (int n = 0; n < 16; n++) begin
      masks.push_back((12'd1 << (n % 4)) | (12'd1 << (4 + n / 4)) | (12'd1 << (8 + n / 4)));
    end

    $display("[%0d] errors: uncorrectable pseudo-LRU words in set %0d", now, set_index);
    lru_fill(set_index, 1000);
    foreach (masks[k]) begin
      string where = $sformatf("errors: pseudo-LRU flip %0d", k);
      if (!lru_uncorrectable(masks[k])) model.fail($sformatf("%s: %012b is not uncorrectable", where, masks[k]));
      flip_lru(set_index, masks[k]);
      lru_show(where, set_index, masks[k]);
      for (int b = 0; b < 4; b++) begin
        set_t value = model.hyps[b][set_index][0];
        if (lru_victim(lru_data(lru_encode(value.lru) ^ value.lru_flips)) != lru_victim('0)) telling++;
      end

      // Read the word twice without a write (PutM misses), or once by a forward that writes
      if (k % 2 == 0) begin
        for (int n = 0; n < 2; n++) begin
          for (int b = 0; b < 4; b++) send(REQ_PUTM, 6'(48 + n), line_at(b, set_index, 1090));
          wait_idle();
        end
        count += 8;
      end else begin
        for (int b = 0; b < 4; b++) begin
          send(REQ_GETS, 6'(k % 16), make_line(model.hyps[b][set_index][0].way[k % WAYS].tag, set_index, b,
                                             5'($urandom)));
        end
        wait_idle();
        count += 4;
      end
      expect_lru_count({where, ", before the miss"}, count);

      // Miss twice, each recalling a victim and allocating its way
      count += (k % 2 == 0) ? 4 : 0;
      lru_miss(set_index, tag, 6'(40 + k % 8));
      lru_miss(set_index, tag + 1, 6'(41 + k % 8));
      tag += 2;
      expect_lru_count({where, ", after the misses"}, count);
    end
    $display("[%0d] errors: %0d flips, ERR_LRU %0d; in %0d words the bits as stored gave another victim than zero",
             now, masks.size(), count, telling);
    if (telling == 0) model.fail("errors: no uncorrectable word whose stored bits point away from way 0");
  endtask

  // Single-bit errors: corrected and counted nowhere
  // Each miss recalls the victim and allocates its way again, which steps the tree through
  // its eight states, so that every position is flipped in each of them.
  task automatic lru_single_cases(int set_index);
    int count = model.err_lru;
    int telling = 0;

    $display("[%0d] errors: single-bit errors in the pseudo-LRU words of set %0d", now, set_index);
    lru_fill(set_index, 1200);
    for (int i = 0; i < 12 * 8; i++) begin
      string where = $sformatf("errors: pseudo-LRU position %0d, step %0d", i / 8, i % 8);
      flip_lru(set_index, 12'd1 << (i / 8));
      if (i % 8 == 0) lru_show(where, set_index, 12'd1 << (i / 8));
      for (int b = 0; b < 4; b++) begin
        if (lru_victim(model.hyps[b][set_index][0].lru) != lru_victim('0)) telling++;
      end
      lru_miss(set_index, 1300 + i, 6'(40 + i % 8));
      expect_lru_count(where, count);
    end
    $display("[%0d] errors: 96 single-bit flips, ERR_LRU %0d; %0d words whose victim is not way 0", now, count,
             telling);
    if (telling == 0) model.fail("errors: no single-bit case whose victim differs from a zero word's");
  endtask

  task automatic test_errors();
    bit [41:0] l1 = line_at(1, 10, 41);
    bit [41:0] l2 = line_at(1, 10, 42);
    bit [41:0] l3 = line_at(1, 10, 43);
    bit [41:0] l4 = line_at(2, 20, 44);
    bit [41:0] l5 = line_at(2, 21, 45);
    bit [41:0] l6 = line_at(3, 30, 46);
    bit [41:0] lines [$];
    bit [5:0] holders [$];
    bit [31:0] value;
    int uncorrectable_before;

    start_up();
    apb_expect(REG_IRQ_ENABLE, 1);
    apb_expect(REG_INJ_CTRL, 0);

    // Flip pseudo-LRU words
    lru_uncorrectable_cases(200);
    lru_single_cases(201);

    // Inject a double-bit error into an owned entry
    $display("[%0d] errors: double-bit error in an owned entry", now);
    send(REQ_GETS, 6'd5, l3);
    wait_idle();
    arm_injection(1, 64'h0000_0000_0000_0006);
    send(REQ_GETX, 6'd5, l1);
    wait_idle();
    apb_expect(REG_INJ_CTRL, 32'h1);
    if (model.injected_way != 1) model.fail($sformatf("model injected way %0d, expected 1", model.injected_way));
    send(REQ_GETS, 6'd9, l1);
    wait_idle();
    apb_expect(REG_ERR_UNCORRECTABLE, 1, 32'hFFFF);
    apb_expect(REG_ERR_LAST, 32'h8000_0000 | (1 << 11) | (10 << 3) | 1);
    apb_expect(REG_IRQ_STATUS, 1, 1);
    cycles(40);
    if (err_irq !== 1'b1) model.fail("err_irq low after an uncorrectable entry");
    send(REQ_GETX, 6'd9, l1);
    wait_idle();
    send(REQ_PUTM, 6'd5, l1);
    wait_idle();
    send(REQ_GETX, 6'd9, l2);
    wait_idle();
    send(REQ_GETS, 6'd5, l3);
    wait_idle();
    apb_expect(REG_ERR_UNCORRECTABLE, 32'(model.err_uncorrectable), 32'hFFFF);
    apb_expect(REG_ERR_LAST, model.err_last);

    // Clear and mask the interrupt
    apb_write(REG_IRQ_STATUS, 1);
    apb_expect(REG_IRQ_STATUS, 0, 1);
    cycles(40);
    if (err_irq !== 1'b0) model.fail("err_irq high after IRQ_STATUS was cleared");
    apb_write(REG_IRQ_ENABLE, 0);
    send(REQ_GETS, 6'd12, l2);
    wait_idle();
    apb_expect(REG_IRQ_STATUS, 1, 1);
    cycles(40);
    if (err_irq !== 1'b0) model.fail("err_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 1);
    cycles(40);
    if (err_irq !== 1'b1) model.fail("err_irq low with IRQ_STATUS and IRQ_ENABLE set");

    // Free the way with MAINT
    apb_write(REG_MAINT, (1 << 11) | (10 << 3) | 1);
    model.maintain(1, 10, 1);
    uncorrectable_before = model.err_uncorrectable;
    send(REQ_GETS, 6'd9, l1);
    wait_idle();
    if (model.way_of(l1) != 1) model.fail($sformatf("line after MAINT in way %0d, expected 1", model.way_of(l1)));
    send(REQ_GETX, 6'd13, l2);
    wait_idle();
    apb_expect(REG_ERR_UNCORRECTABLE, 32'(uncorrectable_before), 32'hFFFF);
    $display("[%0d] errors: MAINT freed the way", now);

    // Inject double-bit errors into busy entries
    $display("[%0d] errors: double-bit error in busy entries", now);
    send(REQ_GETS, 6'd3, l4);
    wait_idle();
    hold_acks = 1'b1;
    arm_injection(2, 64'h0000_0100_0000_0001);
    send(REQ_GETS, 6'd7, l4);
    wait_for_messages(1, 200);
    cycles(30);
    send(REQ_GETX, 6'd11, l4);
    send(REQ_GETS, 6'd12, l4);
    send(REQ_PUTM, 6'd3, l4);
    cycles(80);
    apb_expect(REG_ERR_UNCORRECTABLE, 32'(model.err_uncorrectable), 32'hFFFF);
    hold_acks = 1'b0;
    wait_idle();
    send(REQ_GETS, 6'd13, l4);
    wait_idle();
    apb_write(REG_MAINT, (2 << 11) | (20 << 3) | 0);
    model.maintain(2, 20, 0);

    lines.delete();
    lines.push_back(l5);
    holders = {6'd1, 6'd2, 6'd3};
    make_shared(lines, holders);
    hold_acks = 1'b1;
    arm_injection(2, 64'h8000_0000_0000_0001);
    send(REQ_GETX, 6'd4, l5);
    wait_for_messages(1, 200);
    cycles(30);
    send(REQ_GETS, 6'd14, l5);
    send(REQ_GETX, 6'd15, l5);
    cycles(80);
    hold_acks = 1'b0;
    wait_idle();
    send(REQ_GETS, 6'd16, l5);
    wait_idle();
    apb_write(REG_MAINT, (2 << 11) | (21 << 3) | 0);
    model.maintain(2, 21, 0);
    send(REQ_GETS, 6'd16, l5);
    wait_idle();

    // Inject a single-bit error
    $display("[%0d] errors: single-bit error", now);
    apb_write(REG_ERR_CORRECTED, 0);
    arm_injection(3, 64'h0000_0000_0010_0000);
    send(REQ_GETS, 6'd20, l6);
    wait_idle();
    send(REQ_GETS, 6'd21, l6);
    wait_idle();
    send(REQ_GETS, 6'd22, l6);
    wait_idle();
    apb_expect(REG_ERR_CORRECTED, 1, 32'hFFFF);
    apb_write(REG_ERR_UNCORRECTABLE, 0);
    model.err_uncorrectable = 0;
    apb_expect(REG_ERR_UNCORRECTABLE, 0, 32'hFFFF);
    apb_expect(REG_INJ_CTRL, 32'h3);
    apb_write(REG_IRQ_STATUS, 1);

    // Correct a single-bit error in every way of every bank
    $display("[%0d] errors: single-bit error in every way", now);
    apb_write(REG_ERR_CORRECTED, 0);
    model.err_corrected = 0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 8; w++) begin
        arm_injection(b, 64'd1 << (1 + 8 * w + b));
        send(REQ_GETS, 6'(24 + w), line_at(b, 100 + b, 800 + w));
        wait_idle();
        if (model.injected_way != w) begin
          model.fail($sformatf("model injected way %0d, expected %0d", model.injected_way, w));
        end
      end
      send(REQ_GETS, 6'd40, line_at(b, 100 + b, 807));
      wait_idle();
    end
    apb_expect(REG_ERR_CORRECTED, 32'(model.err_corrected), 32'hFFFF);
    apb_expect(REG_ERR_UNCORRECTABLE, 32'(model.err_uncorrectable), 32'hFFFF);

    // Make every way uncorrectable in turn, from way 7 down, so each is the lowest in ERR_LAST
    $display("[%0d] errors: uncorrectable entry in every way", now);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 8; w++) send(REQ_GETS, 6'(24 + w), line_at(b, 110 + b, 820 + w));
      wait_idle();
      for (int w = 7; w >= 0; w--) begin
        arm_injection(b, 64'h21 << (2 + 7 * w));
        send(REQ_GETX, 6'(24 + w), line_at(b, 110 + b, 820 + w));
        wait_idle();
        send(REQ_GETS, 6'(24 + w), line_at(b, 110 + b, 820 + w));
        wait_idle();
        apb_expect(REG_ERR_LAST, model.err_last);
        if (model.err_last[2:0] != 3'(w)) begin
          model.fail($sformatf("model ERR_LAST way %0d, expected %0d", model.err_last[2:0], w));
        end
      end
    end
    apb_expect(REG_ERR_UNCORRECTABLE, 32'(model.err_uncorrectable), 32'hFFFF);
    apb_write(REG_IRQ_STATUS, 1);
    probe_all(6'd60);
    model.check_consistency();
    check_counters("errors");
  endtask

  // Directed protocol cases, credits and registers
  task automatic test_protocol();
    bit [41:0] x = line_at(0, 50, 61);
    bit [41:0] y = line_at(1, 51, 62);
    bit [41:0] z = line_at(2, 52, 63);
    bit [41:0] w = line_at(3, 53, 64);
    bit [41:0] waiting_line = line_at(0, 60, 65);
    bit [41:0] granted_line = line_at(1, 61, 66);
    bit [41:0] moved_line = line_at(2, 62, 67);
    bit [41:0] lines [$];
    bit [31:0] value;
    longint received_before;
    int samples_before;
    int acks_before;
    entry_t entry;

    start_up();

    // Read the reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'hF1);
    apb_expect(REG_IRQ_STATUS, 0);
    apb_expect(REG_IRQ_ENABLE, 1);
    apb_expect(REG_ERR_CORRECTED, 0);
    apb_expect(REG_ERR_UNCORRECTABLE, 0);
    apb_expect(REG_ERR_LRU, 0);
    apb_expect(REG_ERR_LAST, 0);
    apb_expect(REG_DROP_ACK, 0);
    apb_expect(REG_DROP_CREDIT, 0);
    apb_expect(REG_DROP_REQUEST, 0);
    apb_expect(REG_INJ_MASK_LO, 0);
    apb_expect(REG_INJ_MASK_HI, 0);
    apb_expect(REG_INJ_CTRL, 0);
    apb_expect(REG_MAINT, 0);
    apb_expect(REG_SENSOR_INTERVAL, 0);
    apb_expect(REG_SENSOR_LAST, 0);
    apb_expect(REG_OCCUPANCY, 0);
    apb_write(REG_INJ_MASK_LO, 32'hDEAD_BEEF);
    apb_expect(REG_INJ_MASK_LO, 32'hDEAD_BEEF);
    apb_write(REG_INJ_MASK_LO, 0);
    apb_write(REG_IRQ_STATUS, 1);
    apb_write(REG_STATUS, 0);
    apb_expect(REG_STATUS, 32'hF1);
    $display("[%0d] protocol: register reset values checked", now);

    // Run producer and consumer in one quadrant
    send(REQ_GETX, 6'd0, x);
    wait_idle();
    send(REQ_GETS, 6'd1, x);
    wait_idle();
    send(REQ_GETX, 6'd0, x);
    wait_idle();
    send(REQ_GETS, 6'd1, x);
    wait_idle();
    send(REQ_GETS, 6'd2, x);
    wait_idle();
    send(REQ_GETS, 6'd0, x);
    wait_idle();
    send(REQ_GETX, 6'd0, x);
    wait_idle();

    // Run producer and consumer across quadrants
    send(REQ_GETX, 6'd0, y);
    wait_idle();
    send(REQ_GETS, 6'd20, y);
    wait_idle();
    send(REQ_GETX, 6'd0, y);
    wait_idle();
    send(REQ_GETX, 6'd40, y);
    wait_idle();
    send(REQ_GETS, 6'd41, y);
    wait_idle();
    send(REQ_GETS, 6'd2, y);
    wait_idle();
    send(REQ_PUTM, 6'd40, y);
    wait_idle();
    send(REQ_GETX, 6'd2, y);
    wait_idle();
    send(REQ_GETS, 6'd40, y);
    wait_idle();
    send(REQ_PUTM, 6'd40, y);
    wait_idle();
    send(REQ_PUTM, 6'd2, y);
    wait_idle();
    $display("[%0d] protocol: producer-consumer sequences done", now);

    // Retry a forwarded line until the receipt
    send(REQ_GETS, 6'd8, z);
    wait_idle();
    hold_acks = 1'b1;
    send(REQ_GETS, 6'd9, z);
    wait_for_messages(1, 200);
    for (int i = 0; i < 4; i++) begin
      send(REQ_GETX, 6'd10, z);
      send(REQ_GETS, 6'd11, z);
      send(REQ_PUTM, 6'd8, z);
      cycles(30);
    end
    cycles(100);
    hold_acks = 1'b0;
    wait_idle();
    send(REQ_GETX, 6'd10, z);
    wait_idle();
    hold_acks = 1'b1;
    send(REQ_GETX, 6'd12, z);
    wait_for_messages(1, 200);
    send(REQ_GETS, 6'd13, z);
    send(REQ_PUTM, 6'd10, z);
    cycles(100);
    hold_acks = 1'b0;
    wait_idle();
    $display("[%0d] protocol: forwarded lines retried until the receipt", now);

    // Acknowledge an Inv at once while the core's own GetX waits
    lines.delete();
    lines.push_back(waiting_line);
    follow(lines);
    core_request(REQ_GETX, 6'd1, waiting_line);
    wait_idle();
    core_request(REQ_GETS, 6'd0, waiting_line);
    wait_idle();
    case_trace.delete();
    acks_before = acks_while_waiting;
    core_request(REQ_GETX, 6'd1, waiting_line);
    core_request(REQ_GETX, 6'd0, waiting_line);
    wait_idle();
    check_trace("protocol: Inv to a core whose GetX waits", {"Inv to 0 for 1", "Retry to 0 for 0+", "GrantM to 1 for 1",
                "Retry to 0 for 0*", "FwdGetX to 1 for 0", "GrantM to 0 for 0"});
    if (acks_while_waiting != acks_before + 1) begin
      model.fail($sformatf("protocol: %0d Inv acknowledged while a GetX waited, expected 1",
                           acks_while_waiting - acks_before));
    end

    // Grant E to a GetS that waited through an Inv, and forward to it later
    lines.delete();
    lines.push_back(granted_line);
    follow(lines);
    core_request(REQ_GETX, 6'd0, granted_line);
    wait_idle();
    core_request(REQ_GETS, 6'd1, granted_line);
    wait_idle();
    case_trace.delete();
    core_drop(6'd1, granted_line);
    core_request(REQ_GETS, 6'd1, granted_line, 1'b1);
    core_request(REQ_GETX, 6'd0, granted_line);
    wait_idle();
    core_request(REQ_PUTM, 6'd0, granted_line);
    wait_idle();
    deliver_parked();
    wait_idle();
    core_request(REQ_GETS, 6'd16, granted_line);
    wait_idle();
    check_trace("protocol: GrantE after an Inv to a waiting GetS", {"Inv to 1 for 0", "GrantM to 0 for 0",
                "PutAck to 0 for 0", "GrantE to 1 for 1", "FwdGetS to 1 for 16"});

    // Acknowledge a PutM that arrives after the line has moved, with no change to the entry
    lines.delete();
    lines.push_back(moved_line);
    follow(lines);
    core_request(REQ_GETX, 6'd0, moved_line);
    wait_idle();
    case_trace.delete();
    core_request(REQ_PUTM, 6'd0, moved_line, 1'b1);
    core_request(REQ_GETX, 6'd1, moved_line);
    wait_idle();
    deliver_parked();
    wait_idle();
    entry = model.entry_of(moved_line);
    if (entry.state != STATE_EM || entry.owner != 6'd1 || expand_holders(entry.format, entry.sharers) != 64'h2) begin
      model.fail($sformatf("protocol: entry after the late PutM in state %0d owner %0d holders %016h", entry.state,
                           entry.owner, expand_holders(entry.format, entry.sharers)));
    end
    core_request(REQ_GETS, 6'd16, moved_line);
    wait_idle();
    check_trace("protocol: PutAck after the line moved", {"FwdGetX to 0 for 1", "GrantM to 1 for 1", "PutAck to 0 for 0",
                "FwdGetS to 1 for 16"});
    lines.delete();
    follow(lines);

    // Acknowledge transactions that are not in use
    begin
      ack_t a;
      a.number = 21;
      a.core = 6'd3;
      a.ready_edge = 0;
      a.stray = 1'b1;
      ack_queue.push_back(a);
      a.number = 0;
      ack_queue.push_back(a);
    end
    wait_idle();
    apb_expect(REG_DROP_ACK, 32'(expected_drop_ack), 32'hFFFF);

    // Send the reserved opcode
    send(REQ_RESERVED, 6'd3, w);
    send(REQ_GETS, 6'd3, w);
    wait_idle();
    apb_expect(REG_DROP_REQUEST, 1, 32'hFFFF);
    if (req_credits != 128) model.fail($sformatf("%0d request credits held after the reserved opcode", req_credits));
    apb_write(REG_DROP_REQUEST, 0);
    expected_drop_request = 0;
    apb_expect(REG_DROP_REQUEST, 0, 32'hFFFF);

    // Return surplus egress credits, which must be dropped and counted
    cycles(20);
    extra_pulses = 5;
    cycles(40);
    apb_expect(REG_DROP_CREDIT, 32'(expected_drop_credit), 32'hFFFF);
    if (expected_drop_credit != 5) model.fail($sformatf("bench sent %0d surplus credits", expected_drop_credit));
    received_before = messages_received;
    hold_egress = 1'b1;
    for (int i = 0; i < 80; i++) send(REQ_GETS, 6'd3 + 6'(i % 4), w);
    cycles(400);
    if (messages_received - received_before != 64) begin
      model.fail($sformatf("%0d messages on 64 egress credits", messages_received - received_before));
    end
    hold_egress = 1'b0;
    wait_idle();
    $display("[%0d] protocol: surplus egress credits dropped", now);

    // Sample the sensor
    sensor_model_pkg::temp_code = 10'h2A5;
    sensor_model_pkg::droop_code = 8'h3C;
    samples_before = int'(sensor_model_pkg::samples_seen);
    apb_write(REG_SENSOR_INTERVAL, 32'd40);
    apb_expect(REG_SENSOR_INTERVAL, 32'd40);
    cycles(400);
    apb_expect(REG_SENSOR_LAST, 32'h8000_0000 | (32'h3C << 10) | 32'h2A5);
    if (int'(sensor_model_pkg::samples_seen) - samples_before < 5) begin
      model.fail($sformatf("%0d sensor samples in 400 cycles at interval 40",
                           int'(sensor_model_pkg::samples_seen) - samples_before));
    end
    apb_write(REG_SENSOR_INTERVAL, 0);
    cycles(20);
    samples_before = int'(sensor_model_pkg::samples_seen);
    cycles(300);
    if (int'(sensor_model_pkg::samples_seen) != samples_before) model.fail("sensor sampled with interval 0");
    $display("[%0d] protocol: sensor sampling checked", now);

    probe_all(6'd59);
    model.check_consistency();
    check_counters("protocol");
  endtask

  // Random collisions against the reference model
  task automatic test_random();
    int count = 2500;
    int sets_per_bank = 1 + seed % 2;
    random_pool(sets_per_bank, 11);
    start_up();
    ack_delay_min = 0;
    ack_delay_max = 5 + 10 * seed;
    free_delay_max = 6;
    resend_percent = 60;
    traffic_on = 1'b1;
    $display("[%0d] random: seed %0d, %0d requests over %0d lines", now, seed, count, random_lines.size());
    fork
      random_traffic(count, seed == 3 ? 0 : 3);
      begin
        while (traffic_on) begin
          cycles(pick(100, 400));
          hold_egress = 1'b1;
          cycles(pick(5, 80));
          hold_egress = 1'b0;
          set_mesh_depth(pick(2, 64));
        end
      end
      begin
        while (traffic_on) begin
          cycles(pick(200, 600));
          hold_acks = 1'b1;
          cycles(pick(5, 60));
          hold_acks = 1'b0;
        end
      end
      begin
        cycles(20);
        while (traffic_on && (send_queue.size() > 0 || accepted_total < count)) cycles(50);
        traffic_on = 1'b0;
      end
    join
    hold_egress = 1'b0;
    hold_acks = 1'b0;
    set_mesh_depth(64);
    wait_idle(60, 100000);
    $display("[%0d] random: %0d requests answered, %0d messages, %0d completions", now, model.requests_done,
             model.messages_seen, model.completions_seen);
    foreach (model.outcome_count[k]) $display("  first message %-8s %0d", k, model.outcome_count[k]);
    $display("  at most %0d set states kept for one set", model.most_hypotheses);
    model.check_consistency();
    probe_all(6'd63);
    model.check_consistency();
    check_counters("random");
  endtask

  // Completion of a finished transaction under a stream of forwards to other lines
  localparam int COMPLETION_BOUND = 140;  // the specification's completion bound, in core cycles
  localparam int GRANT_LIMIT = 300;  // the bound, then the result buffer and egress queue at one message a cycle
  localparam int STREAM_CYCLES = 4000;
  localparam int PROBE_GAP = 8;

  // Forwarded GetS transactions whose acknowledgment the slice has taken
  function automatic int forwards_taken();
    int total = 0;
    foreach (model.txns[i]) begin
      if (!model.txns[i].completion && !model.txns[i].recall && model.txns[i].taken_edge >= 0) total++;
    end
    return total;
  endfunction

  // Skip the start-up when the case follows another test, so it runs on that test's idle slice and lines
  task automatic test_completion_bound(bit fresh_start = 1'b1);
    bit [41:0] lines [256];
    bit [63:0] line_holders [256];
    bit [41:0] x = line_at(1, 40, 3400);
    transaction held;
    longint stream_start;
    longint last_edge = -1;
    longint grant_edge = -1;
    longint busy_exit = -1;
    int grant_position = -1;
    int putack_probe = -1;
    int putack_position = -1;
    int late_accepted = 0;
    int late_exits = 0;
    int probes_answered = 0;
    int retries = 0;
    int longest_wait = 0;
    int next = 20;
    int forwards_before;
    bit streaming = 1'b1;
    bit grant_late = 1'b0;
    int txns_before;

    if (fresh_start) start_up();

    // Acknowledge each forward 1 to 5 cycles after the mesh takes it
    // The mesh adds two cycles to the drawn delay for a forward's data.
    ack_delay_min = -2;
    ack_delay_max = 2;

    // Own 256 lines, one per set and bank in sets 128 to 191, and line X elsewhere
    $display("[%0d] completion_bound: making 256 lines and line X exclusive", now);
    txns_before = model.txns.size();
    for (int i = 0; i < 256; i++) begin
      lines[i] = line_at(i % 4, 128 + i / 4, 3100 + i);
      line_holders[i] = 64'd1 << (i % 64);
      send(REQ_GETX, 6'(i % 64), lines[i]);
    end
    send(REQ_GETX, 6'd5, x);
    wait_idle();

    // Lines left by an earlier test can share these sets, and none of the GetX may need a recall
    if (model.txns.size() != txns_before) begin
      model.fail($sformatf("completion bound: making the lines exclusive opened %0d transactions",
                           model.txns.size() - txns_before));
    end

    // Forward twenty lines and line X with their acknowledgments held
    hold_acks = 1'b1;
    for (int i = 0; i < 20; i++) begin
      send(REQ_GETS, 6'((i + 40) % 64), lines[i]);
      line_holders[i][(i + 40) % 64] = 1'b1;
    end
    wait_for_messages(20, 2000);
    send(REQ_GETX, 6'd7, x);
    wait_for_messages(1, 500);
    cycles(50);
    foreach (model.txns[i]) begin
      if (model.txns[i].line[41:5] == x[41:5] && model.txns[i].requester == 6'd7) held = model.txns[i];
    end
    if (held == null) begin
      model.fail("completion bound: the GetX from core 7 to line X opened no transaction");
      hold_acks = 1'b0;
      wait_idle();
      return;
    end
    $display("[%0d] completion_bound: 20 forwards and FwdGetX to core 5 (transaction %0d, count %0d) held", now,
             held.number, held.count);
    if (held.count != 1) begin
      model.fail($sformatf("completion bound: transaction %0d has count %0d, expected 1", held.number, held.count));
    end

    // Release the acknowledgments and start the stream and the probes of line X
    watched_line = x[41:5];
    watched_requests.delete();
    watched_messages.delete();
    credit_edges.delete();
    watching = 1'b1;
    stream_start = now;
    forwards_before = forwards_taken();
    hold_acks = 1'b0;
    $display("[%0d] completion_bound: acknowledgments released, GetS stream and PutM probes from core 9 start", now);
    fork
      begin
        for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin
          if (cycle % PROBE_GAP == 0) send(REQ_PUTM, 6'd9, x);
          while (send_queue.size() < 2) begin
            bit [5:0] core = 6'((next + 40) % 64);
            for (int k = 0; k < 64 && line_holders[next][core]; k++) core++;
            line_holders[next][core] = 1'b1;
            send(REQ_GETS, core, lines[next]);
            next = (next + 1) % 256;
          end
          cycles(1);
        end
        $display("[%0d] completion_bound: stream stopped, draining", now);
        wait_idle(60, 100000);
        streaming = 1'b0;
      end
      begin
        int seen = 0;
        int probe = 0;
        forever begin
          if (last_edge < 0 && held.acks_sent >= held.count) last_edge = held.last_ack_edge;

          // Pair each answer to core 9 with its probe, in acceptance order
          while (seen < watched_messages.size()) begin
            port_event_t m = watched_messages[seen];
            if (m.kind == MSG_GRANT_M && m.core == 6'd7 && grant_edge < 0) begin
              grant_edge = m.at_edge;
              grant_position = seen;
              $display("[%0d] completion_bound: GrantM to core 7 left %0d cycles after the last acknowledgment", now,
                       grant_edge - last_edge);
            end else if (m.core == 6'd9 && (m.kind == MSG_RETRY || m.kind == MSG_PUT_ACK)) begin
              while (probe < watched_requests.size() &&
                     !(watched_requests[probe].kind == 3'(REQ_PUTM) && watched_requests[probe].core == 6'd9)) probe++;
              if (probe >= watched_requests.size()) begin
                model.fail($sformatf("completion bound: %s to core 9 for line X without a probe",
                                     message_name(m.kind)));
              end else begin
                port_event_t r = watched_requests[probe];
                longint queue_exit = -1;
                if (credit_edges.exists(128 + r.serial)) queue_exit = credit_edges[128 + r.serial];
                else model.fail($sformatf("completion bound: no request credit for the probe accepted at %0d",
                                          r.at_edge));
                probes_answered++;
                if (m.at_edge - r.at_edge > longest_wait) longest_wait = int'(m.at_edge - r.at_edge);

                // A probe answered Retry saw the line busy at its lookup, which follows its acceptance
                // and its exit from the request queue. The exit is the credit that the probe's place
                // in the request order returns.
                if (m.kind == MSG_RETRY) begin
                  retries++;
                  if (queue_exit > busy_exit) busy_exit = queue_exit;
                  if (last_edge >= 0 && r.at_edge - last_edge >= COMPLETION_BOUND) begin
                    if (late_accepted == 0) begin
                      model.fail($sformatf({"completion bound: PutM probe accepted %0d cycles after the last ",
                                            "acknowledgment of transaction %0d answered Retry, bound %0d"},
                                           r.at_edge - last_edge, held.number, COMPLETION_BOUND));
                    end
                    late_accepted++;
                  end
                  if (last_edge >= 0 && queue_exit >= 0 && queue_exit - last_edge >= COMPLETION_BOUND) begin
                    if (late_exits == 0) begin
                      model.fail($sformatf({"completion bound: PutM probe left the request queue %0d cycles after ",
                                            "the last acknowledgment of transaction %0d and was answered Retry, ",
                                            "bound %0d"}, queue_exit - last_edge, held.number, COMPLETION_BOUND));
                    end
                    late_exits++;
                  end
                end else if (putack_probe < 0) begin
                  putack_probe = probe;
                  putack_position = seen;
                  $display("[%0d] completion_bound: first PutAck sent %0d cycles after the last acknowledgment, %s %0d",
                           now, m.at_edge - last_edge, "to a probe accepted", r.at_edge - last_edge);
                  if (grant_position < 0) begin
                    model.fail("completion bound: PutAck to core 9 for line X before the GrantM to core 7");
                  end
                end
                probe++;
              end
            end
            seen++;
          end

          // Check the GrantM against its limit
          if (!grant_late && last_edge >= 0 &&
              ((grant_edge < 0 && now - 1 - last_edge > GRANT_LIMIT) || grant_edge - last_edge > GRANT_LIMIT)) begin
            grant_late = 1'b1;
            model.fail($sformatf({"completion bound: no GrantM to core 7 within %0d cycles of the last ",
                                  "acknowledgment of transaction %0d"}, GRANT_LIMIT, held.number));
          end
          if ((now - stream_start) % 500 == 0) begin
            $display("[%0d] completion_bound: %0d forwards acknowledged, %0d probes answered (%0d Retry), %s", now,
                     forwards_taken() - forwards_before, probes_answered, retries,
                     (grant_edge >= 0) ? $sformatf("GrantM left %0d cycles after the last acknowledgment",
                                                   grant_edge - last_edge)
                                       : $sformatf("transaction %0d waiting", held.number));
          end
          if (!streaming) break;
          cycles(1);
        end
      end
    join
    watching = 1'b0;

    // Report the measured waits
    $display("FIGURE completion_bound_forwards %0d", forwards_taken() - forwards_before);
    $display("FIGURE completion_bound_grant_cycles %0d", grant_edge - last_edge);
    $display("FIGURE completion_bound_busy_exit_cycles %0d", busy_exit - last_edge);
    if (putack_probe >= 0) begin
      $display("FIGURE completion_bound_putack_accepted_cycles %0d",
               watched_requests[putack_probe].at_edge - last_edge);
      $display("FIGURE completion_bound_putack_sent_cycles %0d", watched_messages[putack_position].at_edge - last_edge);
    end else begin
      model.fail("completion bound: no probe of line X was answered PutAck");
    end
    $display("FIGURE completion_bound_probe_wait_cycles %0d", longest_wait);
    $display("[%0d] completion_bound: %0d probes answered, %0d Retry, %0d of them accepted late and %0d %s", now,
             probes_answered, retries, late_accepted, late_exits, "out of the request queue late");
    probe_all(6'd62);
    model.check_consistency();
    check_counters("completion_bound");
  endtask

  // Request rate of GetS hits under three orders of the bank bits
  localparam int SPREAD_SETTLE = 400;
  localparam int SPREAD_WINDOW = 3000;

  task automatic test_bank_spread();
    bit [41:0] resident [4][$];
    bit [41:0] lines [$];
    bit [5:0] holders [$];
    string patterns [3] = '{"in_turn", "shuffled", "random"};
    longint accepted [$];

    start_up();
    $display("[%0d] bank_spread: setting up resident shared lines", now);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        resident[b].push_back(line_at(b, k * 13 + 1, 200 + k));
        lines.push_back(resident[b][k]);
      end
    end
    holders = {6'd1, 6'd2};
    make_shared(lines, holders);

    foreach (patterns[p]) begin
      int figure;
      int worst = 1000;
      int repeats = 0;
      int previous = -1;

      // Queue enough requests to cover the settling time and the window
      for (int g = 0; g < (SPREAD_SETTLE + SPREAD_WINDOW + 400) / 4; g++) begin
        int order [4] = '{0, 1, 2, 3};
        if (p == 1) order.shuffle();
        for (int k = 0; k < 4; k++) begin
          int bank = (p == 2) ? pick(0, 3) : order[k];
          bit [41:0] line = resident[bank][$urandom_range(15)];
          line[4:0] = 5'($urandom);
          send(REQ_GETS, 6'(pick(0, 15)), line);
          if (bank == previous) repeats++;
          previous = bank;
        end
      end
      $display("[%0d] bank_spread: %s banks, %0d requests queued, %0d of them to the bank of the one before", now,
               patterns[p], send_queue.size(), repeats);

      // Count the requests accepted in every cycle of the window
      cycles(SPREAD_SETTLE);
      accepted.delete();
      for (int c = 0; c <= SPREAD_WINDOW; c++) begin
        accepted.push_back(accepted_total);
        if (c < SPREAD_WINDOW) cycles(1);
      end
      if (send_queue.size() == 0) model.fail($sformatf("bank_spread: %s: requests ran out in the window", patterns[p]));
      figure = int'((accepted[SPREAD_WINDOW] - accepted[0]) * 1000 / SPREAD_WINDOW);
      for (int c = 0; c + 1000 <= SPREAD_WINDOW; c++) begin
        if (accepted[c + 1000] - accepted[c] < worst) worst = int'(accepted[c + 1000] - accepted[c]);
      end
      $display("FIGURE spread_%s_requests_per_kcycle %0d", patterns[p], figure);
      $display("FIGURE spread_%s_worst_kcycle %0d", patterns[p], worst);
      if (p < 2 && figure < 990) begin
        model.fail($sformatf("bank_spread: %s request rate %0d per 1000 cycles, goal 990", patterns[p], figure));
      end
      wait_idle();
    end
    model.check_consistency();
    check_counters("bank_spread");
  endtask

  // Run the selected test

  initial begin
    #0.5;
    $display("[0] test %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    void'($urandom(seed));
    if (run_completion_bound && test_name != "backpressure") begin
      model.fail($sformatf("+completion_bound runs only after +test=backpressure, not after %s", test_name));
    end
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "recall": test_recall();
      "backpressure": begin
        test_backpressure();
        if (run_completion_bound) begin
          $display("[%0d] backpressure: done, completion_bound follows on the idle slice", now);
          test_completion_bound(1'b0);
        end
      end
      "errors": test_errors();
      "completion_bound": test_completion_bound();
      "bank_spread": test_bank_spread();
      "protocol": test_protocol();
      "random": test_random();
      "fill": test_fill();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20);
    model.check_idle(test_name);
    if (passthrough_cycles() != 2) model.fail($sformatf("pass-through delay %0d cycles, expected exactly 2",
                                                         passthrough_cycles()));
    $display("[%0d] %s: %0d requests, %0d messages, %0d acknowledgments, %0d errors", now, test_name,
             accepted_total, messages_received, acks_sent, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
