// Directory slice reference model
package ref_model_pkg;

  // Request opcodes
  localparam bit [1:0] REQ_GETS = 2'd0;
  localparam bit [1:0] REQ_GETX = 2'd1;
  localparam bit [1:0] REQ_PUTM = 2'd2;
  localparam bit [1:0] REQ_RESERVED = 2'd3;

  // Egress message types
  localparam bit [2:0] MSG_GRANT_S = 3'd0;
  localparam bit [2:0] MSG_GRANT_E = 3'd1;
  localparam bit [2:0] MSG_GRANT_M = 3'd2;
  localparam bit [2:0] MSG_FWD_GETS = 3'd3;
  localparam bit [2:0] MSG_FWD_GETX = 3'd4;
  localparam bit [2:0] MSG_INV = 3'd5;
  localparam bit [2:0] MSG_RETRY = 3'd6;
  localparam bit [2:0] MSG_PUT_ACK = 3'd7;

  // Entry states
  localparam bit [1:0] STATE_I = 2'd0;
  localparam bit [1:0] STATE_S = 2'd1;
  localparam bit [1:0] STATE_EM = 2'd2;
  localparam bit [1:0] STATE_O = 2'd3;

  // Register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] REG_ERR_CORRECTED = 12'h010;
  localparam bit [11:0] REG_ERR_UNCORRECTABLE = 12'h014;
  localparam bit [11:0] REG_ERR_LRU = 12'h018;
  localparam bit [11:0] REG_ERR_LAST = 12'h01C;
  localparam bit [11:0] REG_DROP_ACK = 12'h020;
  localparam bit [11:0] REG_DROP_CREDIT = 12'h024;
  localparam bit [11:0] REG_DROP_REQUEST = 12'h028;
  localparam bit [11:0] REG_INJ_MASK_LO = 12'h030;
  localparam bit [11:0] REG_INJ_MASK_HI = 12'h034;
  localparam bit [11:0] REG_INJ_CTRL = 12'h038;
  localparam bit [11:0] REG_MAINT = 12'h040;
  localparam bit [11:0] REG_SENSOR_INTERVAL = 12'h050;
  localparam bit [11:0] REG_SENSOR_LAST = 12'h054;
  localparam bit [11:0] REG_OCCUPANCY = 12'h060;
  localparam bit [31:0] ID_VALUE = 32'h4644_0001;

  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int BANKS = 4;

  typedef struct {
    bit [26:0] tag;
    bit [1:0] state;
    bit busy;
    bit [5:0] owner;
    bit format;
    bit [17:0] sharers;
    bit uncorrectable;
    bit single_error;
    int txn;
  } entry_t;

  // The pseudo-LRU word keeps its tree bits as last written and the bits flipped since
  typedef struct {
    entry_t way [WAYS];
    bit [6:0] lru;
    bit [11:0] lru_flips;
  } set_t;

  typedef struct {
    bit [2:0] kind;
    bit [4:0] txn;
    bit [5:0] requester;
    bit [41:0] line;
    bit [63:0] mask;
  } message_t;

  // Expected message, with txn_new set where it carries the request's own transaction
  typedef struct {
    bit [2:0] kind;
    bit txn_new;
    bit [5:0] requester;
    bit [41:0] line;
    bit [63:0] mask;
  } expect_t;

  typedef struct {
    int id;
    bit [1:0] opcode;
    bit [5:0] requester;
    bit [41:0] line;
    longint accept_edge;
    bit timed;
  } request_t;

  // Line address fields
  function automatic int line_bank(bit [41:0] line);
    return int'(line[6:5]);
  endfunction

  function automatic int line_set(bit [41:0] line);
    return int'(line[14:7]);
  endfunction

  function automatic bit [26:0] line_tag(bit [41:0] line);
    return line[41:15];
  endfunction

  function automatic bit [41:0] make_line(bit [26:0] tag, int set_index, int bank, bit [4:0] slice);
    return {tag, 8'(set_index), 2'(bank), slice};
  endfunction

  function automatic bit [63:0] make_request(bit [1:0] opcode, bit [5:0] requester, bit [41:0] line,
                                             bit [13:0] reserved);
    return {reserved, line, requester, opcode};
  endfunction

  function automatic string message_name(bit [2:0] kind);
    case (kind)
      MSG_GRANT_S: return "GrantS";
      MSG_GRANT_E: return "GrantE";
      MSG_GRANT_M: return "GrantM";
      MSG_FWD_GETS: return "FwdGetS";
      MSG_FWD_GETX: return "FwdGetX";
      MSG_INV: return "Inv";
      MSG_RETRY: return "Retry";
      default: return "PutAck";
    endcase
  endfunction

  function automatic string opcode_name(bit [1:0] opcode);
    case (opcode)
      REQ_GETS: return "GetS";
      REQ_GETX: return "GetX";
      REQ_PUTM: return "PutM";
      default: return "Reserved";
    endcase
  endfunction

  function automatic string message_text(message_t m);
    return $sformatf("%s txn %0d req %0d line %011h mask %016h", message_name(m.kind), m.txn, m.requester,
                     m.line, m.mask);
  endfunction

  function automatic string expect_text(expect_t e);
    return $sformatf("%s%s req %0d line %011h mask %016h", message_name(e.kind), e.txn_new ? " (txn)" : "",
                     e.requester, e.line, e.mask);
  endfunction

  function automatic int popcount64(bit [63:0] value);
    int total = 0;
    for (int i = 0; i < 64; i++) total += int'(value[i]);
    return total;
  endfunction

  // Expand a sharer field into a core mask
  function automatic bit [63:0] expand_holders(bit format, bit [17:0] sharers);
    bit [63:0] mask = '0;
    if (!format) begin
      for (int i = 0; i < 16; i++) begin
        if (sharers[i]) mask[16 * int'(sharers[17:16]) + i] = 1'b1;
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (sharers[k]) mask[4 * k +: 4] = 4'hF;
      end
    end
    return mask;
  endfunction

  // Add a holder, converting to cluster format when it is outside the quadrant
  function automatic void add_holder(ref entry_t entry, input bit [5:0] core);
    bit [15:0] clusters;
    if (!entry.format) begin
      if (core[5:4] == entry.sharers[17:16]) begin
        entry.sharers[core[3:0]] = 1'b1;
      end else begin
        clusters = '0;
        for (int i = 0; i < 16; i++) begin
          if (entry.sharers[i]) clusters[(16 * int'(entry.sharers[17:16]) + i) / 4] = 1'b1;
        end
        clusters[core[5:2]] = 1'b1;
        entry.format = 1'b1;
        entry.sharers = {2'b00, clusters};
      end
    end else begin
      entry.sharers[core[5:2]] = 1'b1;
    end
  endfunction

  // Make the requester the only holder; cluster format is kept until the entry is freed
  function automatic void only_holder(ref entry_t entry, input bit [5:0] core);
    bit [15:0] bits;
    bits = '0;
    if (!entry.format) begin
      bits[core[3:0]] = 1'b1;
      entry.sharers = {core[5:4], bits};
    end else begin
      bits[core[5:2]] = 1'b1;
      entry.sharers = {2'b00, bits};
    end
  endfunction

  // Pseudo-LRU tree
  function automatic int lru_victim(bit [6:0] bits);
    int w2 = int'(bits[0]);
    int w1 = int'(bits[1 + w2]);
    int w0 = int'(bits[3 + 2 * w2 + w1]);
    return 4 * w2 + 2 * w1 + w0;
  endfunction

  function automatic bit [6:0] lru_access(bit [6:0] bits, int way);
    bit [2:0] w = 3'(way);
    bits[0] = ~w[2];
    bits[1 + int'(w[2])] = ~w[1];
    bits[3 + 2 * int'(w[2]) + int'(w[1])] = ~w[0];
    return bits;
  endfunction

  // Pseudo-LRU word code (12,7)
  function automatic bit [11:0] lru_encode(bit [6:0] bits);
    bit [11:0] code = '0;
    int next = 0;
    for (int p = 3; p < 12; p++) begin
      if ((p & (p - 1)) != 0) begin
        code[p] = bits[next];
        next++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int p = 3; p < 12; p++) begin
        if (p[i] && (p & (p - 1)) != 0) code[1 << i] ^= code[p];
      end
    end
    code[0] = ^code[11:1];
    return code;
  endfunction

  function automatic bit [3:0] lru_syndrome(bit [11:0] code);
    bit [3:0] syndrome = '0;
    for (int p = 1; p < 12; p++) begin
      if (code[p]) syndrome ^= 4'(p);
    end
    return syndrome;
  endfunction

  // A word with a syndrome past bit 11 or with even parity and a syndrome is uncorrectable
  function automatic bit lru_uncorrectable(bit [11:0] code);
    bit [3:0] syndrome = lru_syndrome(code);
    if (^code) return syndrome > 4'd11;
    return syndrome != 4'd0;
  endfunction

  // Tree bits at their code positions, uncorrected
  function automatic bit [6:0] lru_data(bit [11:0] code);
    bit [6:0] bits = '0;
    int next = 0;
    for (int p = 3; p < 12; p++) begin
      if ((p & (p - 1)) != 0) begin
        bits[next] = code[p];
        next++;
      end
    end
    return bits;
  endfunction

  // Tree bits as a lookup reads them: corrected, or zero when uncorrectable
  function automatic bit [6:0] lru_decode(bit [11:0] code);
    bit [3:0] syndrome = lru_syndrome(code);
    if (lru_uncorrectable(code)) return '0;
    if (^code) code[syndrome] = ~code[syndrome];
    return lru_data(code);
  endfunction

  function automatic bit lru_word_bad(set_t value);
    return lru_uncorrectable(lru_encode(value.lru) ^ value.lru_flips);
  endfunction

  function automatic bit [6:0] lru_read(set_t value);
    return lru_decode(lru_encode(value.lru) ^ value.lru_flips);
  endfunction

  // Bench view of one transaction
  class transaction;
    int id;
    int bank;
    int set_index;
    int way;
    bit recall;
    bit [41:0] line;
    bit [5:0] requester;
    int count;
    int acks_sent;
    int number;
    bit completion;
    bit [2:0] completion_kind;
    bit completion_seen;
    bit unblocked;
    longint last_ack_edge;
    longint last_ack_sequence;
    longint taken_edge;
    longint completion_edge;
    bit committed;

    function new(int id);
      this.id = id;
      way = -1;
      number = -1;
      last_ack_edge = -1;
      taken_edge = -1;
      completion_edge = -1;
    endfunction

    function bit acks_done();
      return committed && acks_sent >= count;
    endfunction

    function bit finished();
      return acks_done() && (!completion || completion_seen);
    endfunction
  endclass

  // One possible outcome of a request
  class candidate;
    expect_t expected[$];
    int position;
    set_t next_set;
    bit [WAYS-1:0] unblocked_ways;
    int written_way;
    int hypothesis;
    bit creates;
    bit recall;
    int txn_way;
    int count;
    bit completion;
    bit [2:0] completion_kind;
    transaction txn;

    function new();
      written_way = -1;
      txn_way = -1;
    endfunction

    function bit complete();
      return position >= expected.size();
    endfunction
  endclass

  class directory_model;
    // Each set keeps every state that the messages so far allow
    set_t hyps [BANKS][SETS][$];
    request_t pending [BANKS][$];
    candidate heads [BANKS][$];
    transaction txns [$];
    transaction by_number [32];
    int errors;
    int error_prints;
    longint now;
    bit verbose;
    // States kept for one set
    // Misses in a full set at full rate race each recall's unblock against later lookups of the
    // set, an order that the specification leaves free, and a grant does not name its way. The
    // model therefore keeps every arrangement of the set's lines over its ways that the messages
    // allow, each with the pseudo-LRU word that it leaves, and a maintenance write and a lookup can
    // tell any two of them apart. No useful bound follows from the specification, since the
    // arrangements alone reach WAYS! (40,320 at eight ways). The limit is the largest count seen in
    // the recall run, 2,232 over 2,000 draws at eight ways (1,800 at seven and 960 at six, run
    // record model-states-1), with a margin of seven. A set that needs more fails the run.
    int max_hypotheses = 16384;
    int unblock_bound = 48;
    transaction awaiting_taken [$];

    // Expected register effects
    int err_corrected;
    int err_uncorrectable;
    int err_lru;
    bit [31:0] err_last;
    bit irq_status;
    bit inject_armed [BANKS];
    int inject_bits [BANKS];
    int injected_way;

    // Statistics
    int max_latency;
    int last_latency;
    int latency_samples;
    int messages_seen;
    int completions_seen;
    int requests_done;
    int most_hypotheses;
    int most_bank;
    int most_set;
    request_t retried [$];
    int outcome_count [string];

    // Take a lower state limit from the command line, to show that the limit fails a run
    function new();
      int limit;
      if ($value$plusargs("model_state_limit=%d", limit) && limit < max_hypotheses) max_hypotheses = limit;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (error_prints < 40) $display("ERROR [%0d] %s", now, text);
      error_prints++;
    endfunction

    function set_t empty_set();
      set_t value;
      for (int w = 0; w < WAYS; w++) begin
        value.way[w].tag = '0;
        value.way[w].state = STATE_I;
        value.way[w].busy = 1'b0;
        value.way[w].owner = '0;
        value.way[w].format = 1'b0;
        value.way[w].sharers = '0;
        value.way[w].uncorrectable = 1'b0;
        value.way[w].single_error = 1'b0;
        value.way[w].txn = -1;
      end
      value.lru = '0;
      value.lru_flips = '0;
      return value;
    endfunction

    function void reset();
      set_t empty = empty_set();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          hyps[b][s].delete();
          hyps[b][s].push_back(empty);
        end
        pending[b].delete();
        heads[b].delete();
        inject_armed[b] = 1'b0;
        inject_bits[b] = 0;
      end
      txns.delete();
      awaiting_taken.delete();
      for (int i = 0; i < 32; i++) by_number[i] = null;
      retried.delete();
      err_corrected = 0;
      err_uncorrectable = 0;
      err_lru = 0;
      err_last = '0;
      irq_status = 1'b0;
      injected_way = -1;
    endfunction

    function void accept(request_t request);
      pending[line_bank(request.line)].push_back(request);
    endfunction

    function int outstanding();
      int total = 0;
      for (int b = 0; b < BANKS; b++) total += pending[b].size();
      return total;
    endfunction

    function string entry_key(entry_t e);
      return $sformatf("|%h %h %h %h %h %h %h %h %0d", e.tag, e.state, e.busy, e.owner, e.format, e.sharers,
                       e.uncorrectable, e.single_error, e.txn);
    endfunction

    function string set_key(set_t value);
      string key = $sformatf("%h %h", value.lru, value.lru_flips);
      for (int w = 0; w < WAYS; w++) key = {key, entry_key(value.way[w])};
      return key;
    endfunction

    // Clear what a free way keeps of its last line
    // No lookup, allocation or register shows the tag, owner or holders of a way in state I,
    // so states that differ only there are one state.
    function void clear_free(ref entry_t e);
      if (e.state != STATE_I || e.busy || e.uncorrectable) return;
      e.tag = '0;
      e.owner = '0;
      e.format = 1'b0;
      e.sharers = '0;
    endfunction

    // Key of a state with every open unblock applied
    // A state covers only states of its own key. Corrected-error marks are left out, since
    // an unblock may clear them.
    function string open_key(set_t value);
      string key = $sformatf("%h %h", value.lru, value.lru_flips);
      for (int w = 0; w < WAYS; w++) begin
        entry_t e = value.way[w];
        if (e.busy && e.txn >= 0 && !e.uncorrectable && txns[e.txn].acks_done()) begin
          if (txns[e.txn].recall) e.state = STATE_I;
          e.busy = 1'b0;
          e.txn = -1;
        end
        e.single_error = 1'b0;
        clear_free(e);
        key = {key, entry_key(e)};
      end
      return key;
    endfunction

    // Cover a state whose recalled ways were cleared once free
    // A recall's unblock leaves the line's fields in the way, which the other state no longer holds.
    function bit covers_cleared(set_t a, set_t b);
      for (int w = 0; w < WAYS; w++) begin
        entry_t e = a.way[w];
        if (b.way[w].state == STATE_I && e.busy && e.txn >= 0 && txns[e.txn].recall) begin
          b.way[w].tag = e.tag;
          b.way[w].owner = e.owner;
          b.way[w].format = e.format;
          b.way[w].sharers = e.sharers;
        end
      end
      return covers(a, b);
    endfunction

    // A state covers another that differs only by unblocks it may still apply
    function bit covers(set_t a, set_t b);
      if (a.lru != b.lru || a.lru_flips != b.lru_flips) return 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (a.way[w] != b.way[w]) begin
          entry_t e = a.way[w];
          if (!e.busy || e.txn < 0 || e.uncorrectable) return 1'b0;
          if (!txns[e.txn].acks_done()) return 1'b0;
          if (txns[e.txn].recall) e.state = STATE_I;
          e.busy = 1'b0;
          e.txn = -1;
          if (e != b.way[w]) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Keep each state unless another kept one covers it, in the order added
    function void reduce_states(ref set_t list [$]);
      int groups [string][$];
      bit dropped [$];
      set_t kept [$];
      foreach (list[i]) begin
        string key;
        bit covered = 1'b0;
        for (int w = 0; w < WAYS; w++) clear_free(list[i].way[w]);
        key = open_key(list[i]);
        dropped.push_back(1'b0);
        if (groups.exists(key)) begin
          foreach (groups[key][j]) begin
            if (!dropped[groups[key][j]] && covers_cleared(list[groups[key][j]], list[i])) covered = 1'b1;
          end
          if (!covered) begin
            foreach (groups[key][j]) begin
              if (!dropped[groups[key][j]] && covers_cleared(list[i], list[groups[key][j]])) dropped[groups[key][j]] = 1'b1;
            end
          end
        end
        if (covered) dropped[i] = 1'b1;
        else groups[key].push_back(i);
      end
      foreach (list[i]) begin
        if (!dropped[i]) kept.push_back(list[i]);
      end
      list = kept;
    endfunction

    // Software frees one way in every state
    function void maintain(int bank, int set_index, int way);
      foreach (hyps[bank][set_index][h]) begin
        hyps[bank][set_index][h].way[way].state = STATE_I;
        hyps[bank][set_index][h].way[way].busy = 1'b0;
        hyps[bank][set_index][h].way[way].uncorrectable = 1'b0;
        hyps[bank][set_index][h].way[way].single_error = 1'b0;
        hyps[bank][set_index][h].way[way].txn = -1;
      end
    endfunction

    // Flip bits of one set's pseudo-LRU word in every bank and every state
    function void flip_lru(int set_index, bit [11:0] bits);
      for (int b = 0; b < BANKS; b++) begin
        foreach (hyps[b][set_index][h]) hyps[b][set_index][h].lru_flips ^= bits;
      end
    endfunction

    // Apply the outcome of one request to a set copy
    function candidate evaluate(set_t set_value, request_t request, bit [WAYS-1:0] unblocked);
      candidate c = new();
      int bank = line_bank(request.line);
      int set_index = line_set(request.line);
      bit [26:0] tag = line_tag(request.line);
      bit [5:0] r = request.requester;
      bit [63:0] r_bit = 64'd1 << r;
      int hit = -1;
      bit any_uncorrectable = 1'b0;
      int free_way = -1;
      int victim = -1;
      bit [63:0] others;
      entry_t e;

      set_t original = set_value;

      // Take the pseudo-LRU bits as read
      set_value.lru = lru_read(set_value);

      // Apply the unblocks that this outcome assumes
      for (int w = 0; w < WAYS; w++) begin
        if (unblocked[w] && !set_value.way[w].uncorrectable) begin
          if (txns[set_value.way[w].txn].recall) set_value.way[w].state = STATE_I;
          set_value.way[w].busy = 1'b0;
          set_value.way[w].txn = -1;
        end
      end

      // Find the matching way
      for (int w = 0; w < WAYS; w++) begin
        if (set_value.way[w].uncorrectable) begin
          any_uncorrectable = 1'b1;
        end else if (set_value.way[w].state != STATE_I && set_value.way[w].tag == tag && hit < 0) begin
          hit = w;
        end
      end

      if (hit >= 0) begin
        e = set_value.way[hit];
        if (e.busy) begin
          push(c, MSG_RETRY, 1'b0, r, request.line, r_bit);
        end else begin
          case (request.opcode)
            REQ_GETS: begin
              if (e.state == STATE_S) begin
                push(c, MSG_GRANT_S, 1'b0, r, request.line, r_bit);
                add_holder(e, r);
                write_way(c, set_value, hit, e, 1'b1);
              end else if (e.owner != r) begin
                push(c, MSG_FWD_GETS, 1'b1, r, request.line, 64'd1 << e.owner);
                e.state = STATE_O;
                add_holder(e, r);
                e.busy = 1'b1;
                start_txn(c, hit, 1, 1'b0, 1'b0, MSG_GRANT_S);
                write_way(c, set_value, hit, e, 1'b1);
              end else begin
                others = expand_holders(e.format, e.sharers) & ~r_bit;
                grant_owner(c, set_value, hit, e, request, others, MSG_GRANT_E);
              end
            end
            REQ_GETX: begin
              others = expand_holders(e.format, e.sharers) & ~r_bit;
              if (e.state == STATE_S || e.owner == r) begin
                grant_owner(c, set_value, hit, e, request, others, MSG_GRANT_M);
              end else begin
                others &= ~(64'd1 << e.owner);
                push(c, MSG_FWD_GETX, 1'b1, r, request.line, 64'd1 << e.owner);
                if (others != 0) push(c, MSG_INV, 1'b1, r, request.line, others);
                e.state = STATE_EM;
                e.owner = r;
                only_holder(e, r);
                e.busy = 1'b1;
                start_txn(c, hit, popcount64(others) + 1, 1'b0, 1'b1, MSG_GRANT_M);
                write_way(c, set_value, hit, e, 1'b1);
              end
            end
            default: begin
              push(c, MSG_PUT_ACK, 1'b0, r, request.line, r_bit);
              if (e.state == STATE_EM && e.owner == r) begin
                e.state = STATE_I;
                write_way(c, set_value, hit, e, 1'b0);
              end else if (e.state == STATE_O && e.owner == r) begin
                if (!e.format) begin
                  if (r[5:4] == e.sharers[17:16]) e.sharers[r[3:0]] = 1'b0;
                  e.state = (e.sharers[15:0] == 0) ? STATE_I : STATE_S;
                end else begin
                  e.state = STATE_S;
                end
                write_way(c, set_value, hit, e, 1'b0);
              end
            end
          endcase
        end
      end else if (request.opcode == REQ_PUTM) begin
        push(c, MSG_PUT_ACK, 1'b0, r, request.line, r_bit);
      end else if (any_uncorrectable) begin
        push(c, MSG_RETRY, 1'b0, r, request.line, r_bit);
      end else begin
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (set_value.way[w].state == STATE_I) free_way = w;
        end
        if (free_way >= 0) begin
          e = set_value.way[free_way];
          e.tag = tag;
          e.state = STATE_EM;
          e.busy = 1'b0;
          e.owner = r;
          e.format = 1'b0;
          only_holder(e, r);
          e.txn = -1;
          push(c, request.opcode == REQ_GETS ? MSG_GRANT_E : MSG_GRANT_M, 1'b0, r, request.line, r_bit);
          write_way(c, set_value, free_way, e, 1'b1);
        end else begin
          victim = lru_victim(set_value.lru);
          if (set_value.way[victim].busy) begin
            victim = -1;
            for (int w = WAYS - 1; w >= 0; w--) begin
              if (!set_value.way[w].busy) victim = w;
            end
          end
          push(c, MSG_RETRY, 1'b0, r, request.line, r_bit);
          if (victim >= 0) begin
            e = set_value.way[victim];
            others = expand_holders(e.format, e.sharers);
            push(c, MSG_INV, 1'b1, r, make_line(e.tag, set_index, bank, request.line[4:0]), others);
            e.busy = 1'b1;
            start_txn(c, victim, popcount64(others), 1'b1, 1'b0, MSG_GRANT_S);
            write_way(c, set_value, victim, e, 1'b0);
          end
        end
      end
      // An unblock that left its way unwritten changed nothing here and may still come later
      c.next_set = set_value;
      for (int w = 0; w < WAYS; w++) begin
        if (unblocked[w] && w != c.written_way) c.next_set.way[w] = original.way[w];
      end

      // A lookup that writes an entry writes the pseudo-LRU word with fresh check bits
      if (c.written_way >= 0) begin
        c.next_set.lru_flips = '0;
      end else begin
        c.next_set.lru = original.lru;
        c.next_set.lru_flips = original.lru_flips;
      end
      c.unblocked_ways = '0;
      if (c.written_way >= 0 && unblocked[c.written_way]) c.unblocked_ways[c.written_way] = 1'b1;

      // A lookup that writes its set writes back every corrected way
      if (c.written_way >= 0) begin
        for (int w = 0; w < WAYS; w++) c.next_set.way[w].single_error = 1'b0;
      end
      return c;
    endfunction

    // Owner or sole writer: grant at once, or invalidate the others first
    function void grant_owner(candidate c, ref set_t set_value, input int way, input entry_t e,
                              input request_t request, input bit [63:0] others, input bit [2:0] grant);
      bit [5:0] r = request.requester;
      if (others == 0) begin
        push(c, grant, 1'b0, r, request.line, 64'd1 << r);
        e.state = STATE_EM;
        e.owner = r;
        only_holder(e, r);
        write_way(c, set_value, way, e, 1'b1);
      end else begin
        push(c, MSG_INV, 1'b1, r, request.line, others);
        e.state = STATE_EM;
        e.owner = r;
        only_holder(e, r);
        e.busy = 1'b1;
        start_txn(c, way, popcount64(others), 1'b0, 1'b1, grant);
        write_way(c, set_value, way, e, 1'b1);
      end
    endfunction

    function void push(candidate c, bit [2:0] kind, bit txn_new, bit [5:0] requester, bit [41:0] line,
                       bit [63:0] mask);
      expect_t x;
      x.kind = kind;
      x.txn_new = txn_new;
      x.requester = requester;
      x.line = line;
      x.mask = mask;
      c.expected.push_back(x);
    endfunction

    function void start_txn(candidate c, int way, int count, bit recall, bit completion, bit [2:0] kind);
      c.creates = 1'b1;
      c.txn_way = way;
      c.count = count;
      c.recall = recall;
      c.completion = completion;
      c.completion_kind = kind;
    endfunction

    function void write_way(candidate c, ref set_t set_value, input int way, input entry_t e, input bit touch);
      e.single_error = 1'b0;
      set_value.way[way] = e;
      c.written_way = way;
      if (touch) set_value.lru = lru_access(set_value.lru, way);
    endfunction

    // Ways whose transaction may have been unblocked already
    function bit [WAYS-1:0] open_unblocks(set_t value);
      bit [WAYS-1:0] open = '0;
      for (int w = 0; w < WAYS; w++) begin
        int t = value.way[w].txn;
        if (value.way[w].busy && t >= 0) begin
          if (txns[t].acks_done()) open[w] = 1'b1;
        end
      end
      return open;
    endfunction

    function void build_candidates(int bank);
      request_t request = pending[bank][0];
      int set_index = line_set(request.line);
      candidate c;
      bit seen [string];
      apply_due_unblocks(bank, set_index, request.accept_edge);
      foreach (hyps[bank][set_index][h]) begin
        bit [WAYS-1:0] open = open_unblocks(hyps[bank][set_index][h]);
        int open_ways [$];
        for (int w = 0; w < WAYS; w++) begin
          if (open[w] && hyps[bank][set_index][h].way[w].tag == line_tag(request.line)) open_ways.push_back(w);
        end
        for (int w = 0; w < WAYS; w++) begin
          if (open[w] && hyps[bank][set_index][h].way[w].tag != line_tag(request.line) && open_ways.size() < 8) begin
            open_ways.push_back(w);
          end
        end
        if (verbose) begin
          $display("[%0d] evaluate bank %0d set %0d %s core %0d line %011h, state %0d, open unblocks %b", now, bank,
                   set_index, opcode_name(request.opcode), request.requester, request.line, h, open);
        end
        for (int subset = 0; subset < (1 << open_ways.size()); subset++) begin
          bit [WAYS-1:0] chosen = '0;
          string key;
          for (int i = 0; i < open_ways.size(); i++) begin
            if (subset[i]) chosen[open_ways[i]] = 1'b1;
          end
          c = evaluate(hyps[bank][set_index][h], request, chosen);
          c.hypothesis = h;
          key = {messages_key(c), set_key(c.next_set)};
          if (!seen.exists(key)) begin
            seen[key] = 1'b1;
            heads[bank].push_back(c);
          end
        end
      end
    endfunction

    // Acknowledgments owed for the messages matched so far
    function int seen_count(candidate c);
      int total = 0;
      for (int i = 0; i < c.position; i++) begin
        if (c.expected[i].kind == MSG_INV) total += popcount64(c.expected[i].mask);
        else if (c.expected[i].kind == MSG_FWD_GETS || c.expected[i].kind == MSG_FWD_GETX) total++;
      end
      return total;
    endfunction

    function string messages_key(candidate c);
      string key = $sformatf("%0d", c.expected.size());
      foreach (c.expected[i]) begin
        key = {key, $sformatf("|%h %h %h %h %h", c.expected[i].kind, c.expected[i].txn_new, c.expected[i].requester,
                              c.expected[i].line, c.expected[i].mask)};
      end
      return key;
    endfunction

    function bit accepts(candidate c, message_t m);
      expect_t x;
      if (c.complete()) return 1'b0;
      x = c.expected[c.position];
      if (x.kind != m.kind || x.requester != m.requester || x.line != m.line || x.mask != m.mask) return 1'b0;
      if (!x.txn_new) return m.txn == 0;
      if (c.txn != null) return m.txn == 5'(c.txn.number);
      return 1'b1;
    endfunction

    // Observe one egress message
    function void observe(message_t m, longint at_edge);
      now = at_edge;
      messages_seen++;
      if (!completion(m, at_edge)) match_lookup(m, at_edge);
    endfunction

    // Completion of a transaction
    function bit completion(message_t m, longint at_edge);
      transaction t;
      if (m.kind != MSG_GRANT_E && m.kind != MSG_GRANT_M) return 1'b0;
      t = by_number[m.txn];
      if (t == null) return 1'b0;
      if (!t.completion || t.completion_seen || !t.committed || t.requester != m.requester ||
          t.line != m.line || t.completion_kind != m.kind || m.mask != (64'd1 << m.requester)) return 1'b0;
      if (t.acks_sent < t.count) begin
        fail($sformatf("completion %s arrived after %0d of %0d acknowledgments", message_text(m), t.acks_sent,
                       t.count));
      end
      t.completion_seen = 1'b1;
      t.completion_edge = at_edge;
      completions_seen++;
      return 1'b1;
    endfunction

    function void match_lookup(message_t m, longint at_edge);
      int bank = line_bank(m.line);
      candidate matched [$];
      candidate done [$];
      transaction t;
      string text;

      forever begin
        if (pending[bank].size() == 0) begin
          fail($sformatf("bank %0d message with no request outstanding: %s", bank, message_text(m)));
          return;
        end
        if (heads[bank].size() == 0) build_candidates(bank);
        matched.delete();
        done.delete();
        foreach (heads[bank][i]) begin
          if (accepts(heads[bank][i], m)) matched.push_back(heads[bank][i]);
          else if (heads[bank][i].complete()) done.push_back(heads[bank][i]);
        end
        if (matched.size() > 0) break;
        if (done.size() > 0) begin
          commit(bank, done);
          continue;
        end

        // Take a message that differs only in its mask, so one wrong mask is reported once
        if (!heads[bank][0].complete()) begin
          candidate c = heads[bank][0];
          expect_t x = c.expected[c.position];
          if (x.kind == m.kind && x.requester == m.requester && x.line == m.line) begin
            fail($sformatf("bank %0d request %s core %0d line %011h (accepted at %0d): %s mask %016h, expected %016h",
                           bank, opcode_name(pending[bank][0].opcode), pending[bank][0].requester,
                           pending[bank][0].line, pending[bank][0].accept_edge, message_name(m.kind), m.mask,
                           x.mask));
            if (m.kind == MSG_INV) c.count += popcount64(m.mask) - popcount64(x.mask);
            c.expected[c.position].mask = m.mask;
            heads[bank].delete();
            heads[bank].push_back(c);
            continue;
          end
        end

        // Close a request that sent only part of its messages, so the next one can take this message
        if (heads[bank][0].position > 0) begin
          candidate c = heads[bank][0];
          fail($sformatf("bank %0d request %s core %0d line %011h (accepted at %0d): missing %s, next was %s",
                         bank, opcode_name(pending[bank][0].opcode), pending[bank][0].requester,
                         pending[bank][0].line, pending[bank][0].accept_edge, expect_text(c.expected[c.position]),
                         message_text(m)));
          c.count = seen_count(c);
          c.position = c.expected.size();
          heads[bank].delete();
          heads[bank].push_back(c);
          if (c.txn != null) c.txn.count = c.count;
          commit(bank, heads[bank]);
          if (completion(m, at_edge)) return;
          continue;
        end
        text = $sformatf("bank %0d request %s core %0d line %011h (accepted at %0d): got %s; expected",
                         bank, opcode_name(pending[bank][0].opcode), pending[bank][0].requester,
                         pending[bank][0].line, pending[bank][0].accept_edge, message_text(m));
        foreach (heads[bank][i]) begin
          if (i >= 6) break;
          if (heads[bank][i].complete()) text = {text, " | nothing more"};
          else text = {text, " | ", expect_text(heads[bank][i].expected[heads[bank][i].position])};
        end
        fail(text);
        heads[bank].delete();
        void'(pending[bank].pop_front());
        return;
      end

      // First message of the request
      if (matched[0].position == 0) begin
        longint latency = at_edge - pending[bank][0].accept_edge;
        if (pending[bank][0].timed) begin
          latency_samples++;
          last_latency = int'(latency);
          if (latency > max_latency) max_latency = int'(latency);
        end
      end

      // Bind the transaction number
      if (matched[0].expected[matched[0].position].txn_new && matched[0].txn == null) begin
        t = by_number[m.txn];
        if (t == null) begin
        end else if (!t.finished()) begin
          fail($sformatf("transaction %0d reused by %s while its previous use is open (acks %0d of %0d)",
                         m.txn, message_text(m), t.acks_sent, t.count));
        end
        t = new(txns.size());
        txns.push_back(t);
        t.number = m.txn;
        t.bank = bank;
        t.set_index = line_set(pending[bank][0].line);
        t.requester = pending[bank][0].requester;
        t.line = pending[bank][0].line;
        t.recall = matched[0].recall;
        t.count = matched[0].count;
        t.completion = matched[0].completion;
        t.completion_kind = matched[0].completion_kind;
        t.way = matched[0].txn_way;
        by_number[m.txn] = t;
        foreach (matched[i]) matched[i].txn = t;
      end

      foreach (matched[i]) matched[i].position++;
      heads[bank] = matched;
      try_commit(bank);
    endfunction

    // Commit once every live outcome is complete
    function void try_commit(int bank);
      foreach (heads[bank][i]) begin
        if (!heads[bank][i].complete()) return;
      end
      if (heads[bank].size() > 0) commit(bank, heads[bank]);
    endfunction

    // Keep every outcome that fits what was seen
    function void commit(int bank, candidate list [$]);
      request_t request = pending[bank][0];
      int set_index = line_set(request.line);
      int lowest = -1;
      bit corrected = 1'b0;
      set_t read_value;
      set_t next [$];
      candidate kept [$];
      candidate c;
      transaction t;

      // An outcome that saw an unblock before its completion was sent is not possible
      foreach (list[i]) begin
        bit legal = 1'b1;
        for (int w = 0; w < WAYS; w++) begin
          if (list[i].unblocked_ways[w]) begin
            t = txns[hyps[bank][set_index][list[i].hypothesis].way[w].txn];
            if (t.completion && !t.completion_seen) legal = 1'b0;
          end
        end
        if (legal) kept.push_back(list[i]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("request core %0d line %011h saw an unblock before the completion of its transaction",
                       request.requester, request.line));
        kept.push_back(list[0]);
      end
      c = kept[0];

      // Error counters from the set as read
      read_value = hyps[bank][set_index][c.hypothesis];
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (read_value.way[w].uncorrectable) lowest = w;
        if (read_value.way[w].single_error) corrected = 1'b1;
      end
      if (lowest >= 0) begin
        if (err_uncorrectable < 16'hFFFF) err_uncorrectable++;
        err_last = {1'b1, 18'd0, 2'(bank), 8'(set_index), 3'(lowest)};
        irq_status = 1'b1;
      end
      if (corrected && err_corrected < 16'hFFFF) err_corrected++;
      if (lru_word_bad(read_value) && err_lru < 16'hFFFF) err_lru++;

      // New states
      foreach (kept[i]) begin
        set_t value = kept[i].next_set;
        if (kept[i].creates) begin
          if (kept[i].txn == null) begin
            fail($sformatf("request core %0d line %011h committed without its transaction", request.requester,
                           request.line));
          end else begin
            kept[i].txn.count = kept[i].count;
            kept[i].txn.committed = 1'b1;
            value.way[kept[i].txn_way].txn = kept[i].txn.id;
          end
        end
        if (inject_armed[bank] && kept[i].written_way >= 0) begin
          if (inject_bits[bank] == 1) value.way[kept[i].written_way].single_error = 1'b1;
          else value.way[kept[i].written_way].uncorrectable = 1'b1;
          injected_way = kept[i].written_way;
        end
        next.push_back(value);
      end
      reduce_states(next);
      if (inject_armed[bank] && c.written_way >= 0) inject_armed[bank] = 1'b0;
      if (next.size() > max_hypotheses) begin
        fail($sformatf("bank %0d set %0d: %0d possible states, more than the model keeps", bank, set_index,
                       next.size()));
        next = next[0:max_hypotheses-1];
      end
      if (next.size() > most_hypotheses) begin
        most_hypotheses = next.size();
        most_bank = bank;
        most_set = set_index;
      end
      hyps[bank][set_index] = next;

      if (verbose) begin
        $display("[%0d] commit bank %0d set %0d %s core %0d line %011h: %0d messages, %0d states, lru %b flips %b",
                 now, bank, set_index, opcode_name(request.opcode), request.requester, request.line,
                 c.expected.size(), next.size(), next[0].lru, next[0].lru_flips);
        for (int w = 0; w < WAYS; w++) begin
          $display("    way %0d tag %0d state %0d busy %0d owner %0d format %0d sharers %05h%s", w,
                   next[0].way[w].tag, next[0].way[w].state, next[0].way[w].busy, next[0].way[w].owner,
                   next[0].way[w].format, next[0].way[w].sharers, next[0].way[w].uncorrectable ? " uncorrectable" : "");
        end
      end
      if (c.expected.size() > 0 && c.expected[0].kind == MSG_RETRY) retried.push_back(request);
      if (c.expected.size() > 0) outcome_count[message_name(c.expected[0].kind)]++;
      requests_done++;
      heads[bank].delete();
      void'(pending[bank].pop_front());
    endfunction

    // Acknowledgment sent by the mesh
    function void ack_sent(int number, longint at_edge, longint serial);
      transaction t = by_number[number];
      if (t == null) begin
        fail($sformatf("acknowledgment for transaction %0d that never started", number));
        return;
      end
      t.acks_sent++;
      t.last_ack_edge = at_edge;
      t.last_ack_sequence = serial;
      if (t.acks_sent == t.count) awaiting_taken.push_back(t);
      if (t.committed && t.acks_sent > t.count) begin
        fail($sformatf("transaction %0d got %0d acknowledgments for a count of %0d", number, t.acks_sent,
                       t.count));
      end
    endfunction

    // The slice has taken this many acknowledgments, as its returned credits show
    function void acks_taken(longint taken, longint at_edge);
      for (int i = awaiting_taken.size() - 1; i >= 0; i--) begin
        if (awaiting_taken[i].last_ack_sequence <= taken) begin
          awaiting_taken[i].taken_edge = at_edge;
          awaiting_taken.delete(i);
        end
      end
    endfunction

    // An unblock is taken as done once its last acknowledgment was taken and its completion sent well before
    function bit unblock_due(int id, longint accept_edge);
      transaction t;
      if (id < 0 || id >= txns.size()) return 1'b0;
      t = txns[id];
      if (!t.acks_done() || t.taken_edge < 0) return 1'b0;
      if (t.taken_edge + unblock_bound >= accept_edge) return 1'b0;
      if (t.completion && (!t.completion_seen || t.completion_edge + unblock_bound >= accept_edge)) return 1'b0;
      return 1'b1;
    endfunction

    // Apply unblocks that must have happened before a request accepted at the given edge
    function void apply_due_unblocks(int bank, int set_index, longint accept_edge);
      bit any_due = 1'b0;
      set_t next [$];
      foreach (hyps[bank][set_index][h]) begin
        for (int w = 0; w < WAYS; w++) begin
          int id = hyps[bank][set_index][h].way[w].txn;
          if (id >= 0 && hyps[bank][set_index][h].way[w].busy && unblock_due(id, accept_edge)) any_due = 1'b1;
        end
      end
      if (!any_due) return;
      foreach (hyps[bank][set_index][h]) begin
        set_t value = hyps[bank][set_index][h];
        for (int w = 0; w < WAYS; w++) begin
          int id = value.way[w].txn;
          if (id < 0 || !value.way[w].busy || !unblock_due(id, accept_edge)) continue;
          if (verbose) begin
            $display("[%0d] bank %0d set %0d way %0d: unblock of transaction %0d taken as done (last ack %0d, taken %0d)",
                     now, bank, set_index, w, txns[id].number, txns[id].last_ack_edge, txns[id].taken_edge);
          end
          if (!value.way[w].uncorrectable) begin
            if (txns[id].recall) value.way[w].state = STATE_I;
            value.way[w].busy = 1'b0;
          end
          value.way[w].txn = -1;
          txns[id].unblocked = 1'b1;
        end
        next.push_back(value);
      end
      reduce_states(next);
      hyps[bank][set_index] = next;
    endfunction

    // Close what an idle slice must have finished
    // Commit each bank's head that some outcome already completes
    // Call it only once the bank has been quiet for longer than a request's message train.
    function void close_heads();
      for (int b = 0; b < BANKS; b++) begin
        if (heads[b].size() > 0) try_commit(b);
        if (heads[b].size() > 0) begin
          candidate done [$];
          foreach (heads[b][i]) begin
            if (heads[b][i].complete()) done.push_back(heads[b][i]);
          end
          if (done.size() > 0) commit(b, done);
        end
      end
    endfunction

    function void settle();
      close_heads();
      foreach (txns[i]) begin
        transaction t = txns[i];
        set_t next [$];
        if (!t.committed || t.unblocked || !t.acks_done()) continue;
        if (t.completion && !t.completion_seen) begin
          fail($sformatf("transaction %0d (core %0d line %011h) never sent its completion", t.number,
                         t.requester, t.line));
        end
        foreach (hyps[t.bank][t.set_index][h]) begin
          set_t value = hyps[t.bank][t.set_index][h];
          for (int w = 0; w < WAYS; w++) begin
            if (value.way[w].txn == t.id) begin
              if (!value.way[w].uncorrectable) begin
                if (t.recall) value.way[w].state = STATE_I;
                value.way[w].busy = 1'b0;
              end
              value.way[w].txn = -1;
            end
          end
          next.push_back(value);
        end
        reduce_states(next);
        hyps[t.bank][t.set_index] = next;
        t.unblocked = 1'b1;
      end
    endfunction

    // Report what never finished
    function void check_idle(string where);
      $display("[%0d] %s: at most %0d possible states of one set (bank %0d set %0d), limit %0d", now, where,
               most_hypotheses, most_bank, most_set, max_hypotheses);
      for (int b = 0; b < BANKS; b++) begin
        foreach (pending[b][i]) begin
          fail($sformatf("%s: bank %0d request %s core %0d line %011h accepted at %0d got no answer", where, b,
                         opcode_name(pending[b][i].opcode), pending[b][i].requester, pending[b][i].line,
                         pending[b][i].accept_edge));
        end
      end
      foreach (txns[i]) begin
        if (txns[i].committed && !txns[i].acks_done()) begin
          fail($sformatf("%s: transaction %0d (core %0d line %011h) has %0d of %0d acknowledgments", where,
                         txns[i].number, txns[i].requester, txns[i].line, txns[i].acks_sent, txns[i].count));
        end
      end
    endfunction

    // Directory invariants in every state kept
    function void check_consistency();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          foreach (hyps[b][s][h]) begin
            for (int w = 0; w < WAYS; w++) begin
              entry_t e = hyps[b][s][h].way[w];
              bit [63:0] holders = expand_holders(e.format, e.sharers);
              if (e.state == STATE_I || e.uncorrectable) continue;
              if ((e.state == STATE_EM || e.state == STATE_O) && !holders[e.owner]) begin
                fail($sformatf("model bank %0d set %0d way %0d: owner %0d is not a holder", b, s, w, e.owner));
              end
              if (holders == 0) fail($sformatf("model bank %0d set %0d way %0d: valid with no holder", b, s, w));
              for (int v = w + 1; v < WAYS; v++) begin
                if (hyps[b][s][h].way[v].state != STATE_I && !hyps[b][s][h].way[v].uncorrectable &&
                    hyps[b][s][h].way[v].tag == e.tag) begin
                  fail($sformatf("model bank %0d set %0d: tag %07h in ways %0d and %0d", b, s, e.tag, w, v));
                end
              end
            end
          end
        end
      end
    endfunction

    // Lines resident in any state kept, for the final probe
    function void resident_lines(ref bit [41:0] lines [$]);
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          bit [26:0] tags [$];
          foreach (hyps[b][s][h]) begin
            for (int w = 0; w < WAYS; w++) begin
              if (hyps[b][s][h].way[w].state != STATE_I && !hyps[b][s][h].way[w].uncorrectable) begin
                bit known = 1'b0;
                foreach (tags[i]) begin
                  if (tags[i] == hyps[b][s][h].way[w].tag) known = 1'b1;
                end
                if (!known) tags.push_back(hyps[b][s][h].way[w].tag);
              end
            end
          end
          foreach (tags[i]) lines.push_back(make_line(tags[i], s, b, 5'd0));
        end
      end
    endfunction

    function entry_t entry_of(bit [41:0] line);
      set_t value = hyps[line_bank(line)][line_set(line)][0];
      entry_t none = empty_set().way[0];
      for (int w = 0; w < WAYS; w++) begin
        if (value.way[w].state != STATE_I && value.way[w].tag == line_tag(line) && !value.way[w].uncorrectable) begin
          return value.way[w];
        end
      end
      return none;
    endfunction

    function int way_of(bit [41:0] line);
      set_t value = hyps[line_bank(line)][line_set(line)][0];
      for (int w = 0; w < WAYS; w++) begin
        if (value.way[w].state != STATE_I && value.way[w].tag == line_tag(line)) return w;
      end
      return -1;
    endfunction

    // Transactions seen whose last acknowledgment the slice has not yet taken, a lower bound of the table's use
    function int open_transactions();
      int total = 0;
      foreach (txns[i]) begin
        if (!txns[i].unblocked && txns[i].taken_edge < 0) total++;
      end
      return total;
    endfunction

    // Transactions whose completion the slice still owes after taking every acknowledgment
    function int completions_owed();
      int total = 0;
      foreach (txns[i]) begin
        if (txns[i].completion && !txns[i].completion_seen && txns[i].taken_edge >= 0) total++;
      end
      return total;
    endfunction

    // A set whose transaction got its last acknowledgment within the window
    function bit recently_acknowledged(bit [41:0] line, longint at_edge, int window);
      foreach (txns[i]) begin
        if (txns[i].bank == line_bank(line) && txns[i].set_index == line_set(line) && !txns[i].unblocked &&
            txns[i].last_ack_edge > at_edge - window) return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
