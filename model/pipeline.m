-- Fisher-DIR bank pipeline

const
  BANK_COUNT: 2;
  SET_COUNT: 2;
  WAY_COUNT: 2;
  TABLE_SIZE: 2;
  EGRESS_DEPTH: 6;
  EGRESS_RESERVE: 3;
  RESULT_DEPTH: 5;
  RESULT_RESERVE: 2;
  MESH_CREDITS: 1;
  WAIT_LIMIT: 6;

  -- Prove the drain at one set only. At two sets the proof ran at under
  -- 500 of 6 million states a second.
  CHECK_DRAIN: false;
  DATA_BANKS: 1;
  INTENT_COUNT: 3;
  DATA_CHOICES: SET_COUNT * WAY_COUNT * INTENT_COUNT;
  CHOICES: DATA_CHOICES + (BANK_COUNT - DATA_BANKS) * INTENT_COUNT;
  UNCOUNTED: TABLE_SIZE;

  -- Seeded faults for the checker's own test: 0 none, 1 issue at a gap
  -- of three, 2 bypass without a set match, 3 no result-buffer
  -- reservation, 5 forward counted twice.
  FAULT: 0;

type
  Bank: 0..BANK_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Txn: 0..TABLE_SIZE-1;
  MessageTag: 0..TABLE_SIZE;
  Version: 0..1;
  Gap: 0..4;
  Wait: 0..WAIT_LIMIT;

  Entry: record
    version: Version;
    busy: boolean;
  end;

  SetData: record
    ways: array[Way] of Entry;
    lru: Version;
  end;

  Intent: enum {GRANT, FORWARD_INV, RECALL};
  OpKind: enum {LOOKUP, UNBLOCK};

  Operation: record
    valid: boolean;
    kind: OpKind;
    set: SetIndex;
    way: Way;
    intent: Intent;
    expected: SetData;
    view: SetData;
  end;

  Update: record
    valid: boolean;
    kind: OpKind;
    set: SetIndex;
    way: Way;
    write_way: boolean;
    entry: Entry;
    write_lru: boolean;
    lru: Version;
    messages: 0..2;
    counted: 0..2;
    opens: boolean;
    completion: boolean;
  end;

  Bypass: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    write_way: boolean;
    entry: Entry;
    write_lru: boolean;
    lru: Version;
  end;

  TxnPhase: enum {TX_FREE, TX_OPEN, TX_UNBLOCK};

  Transaction: record
    phase: TxnPhase;
    bank: Bank;
    set: SetIndex;
    way: Way;
    count: 0..4;
    unsent: 0..2;
    completion: boolean;
    wait: Wait;
  end;

  Outcome: record
    writes: boolean;
    entry: Entry;
    write_lru: boolean;
    messages: 0..2;
    counted: 0..2;
    opens: boolean;
    completion: boolean;
  end;

var
  since: array[Bank] of Gap;
  reading: array[Bank] of Operation;
  corrected: array[Bank] of Operation;
  update: array[Bank] of Update;
  bypass: array[Bank] of Bypass;
  sram: array[Bank] of array[SetIndex] of SetData;
  reference: array[Bank] of array[SetIndex] of SetData;

  table: array[Txn] of Transaction;
  table_reserved: 0..TABLE_SIZE;

  results: array[0..RESULT_DEPTH-1] of MessageTag;
  result_count: 0..RESULT_DEPTH;
  result_reserved: 0..RESULT_DEPTH;

  egress: array[0..EGRESS_DEPTH-1] of MessageTag;
  egress_count: 0..EGRESS_DEPTH;
  egress_reserved: 0..EGRESS_DEPTH;
  credits: 0..MESH_CREDITS;

  acks_owed: array[Txn] of 0..4;
  ack_full: boolean;
  ack_txn: Txn;
  ack_wait: Wait;

-- Operation semantics

function intent_of(k: 0..INTENT_COUNT-1): Intent;
begin
  if k = 0 then
    return GRANT;
  elsif k = 1 then
    return FORWARD_INV;
  else
    return RECALL;
  end;
end;

-- Give what an operation does to a set as the bank sees it: a busy way
-- retries and writes nothing.
function outcome(kind: OpKind; intent: Intent; w: Way; data: SetData): Outcome;
  var result: Outcome;
begin
  result.writes := true;
  result.entry.version := 1 - data.ways[w].version;
  result.write_lru := false;
  result.messages := 0;
  result.counted := 0;
  result.opens := false;
  result.completion := false;

  if kind = UNBLOCK then
    result.entry.busy := false;
  elsif data.ways[w].busy then
    result.writes := false;
    undefine result.entry;
    result.messages := 1;
  else
    switch intent
    case GRANT:
      result.entry.busy := false;
      result.write_lru := true;
      result.messages := 1;
    case FORWARD_INV:
      result.entry.busy := true;
      result.write_lru := true;
      result.messages := 2;
      result.counted := 2;
      result.opens := true;
      result.completion := true;
    case RECALL:
      result.entry.busy := true;
      result.messages := 2;
      result.counted := 1;
      result.opens := true;
    end;
  end;
  return result;
end;

procedure apply(var data: SetData; w: Way; result: Outcome);
begin
  if result.writes then
    data.ways[w] := result.entry;
  end;
  if result.write_lru then
    data.lru := 1 - data.lru;
  end;
end;

function same_set_data(x: SetData; y: SetData): boolean;
begin
  return x.lru = y.lru
    & forall w: Way do
        x.ways[w].version = y.ways[w].version & x.ways[w].busy = y.ways[w].busy
      end;
end;

-- Register helpers

procedure clear_operation(var op: Operation);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.set;
  undefine op.way;
  undefine op.intent;
  undefine op.expected;
  undefine op.view;
end;

procedure clear_update(var u: Update);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_bypass(var r: Bypass);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_transaction(t: Txn);
begin
  undefine table[t];
  table[t].phase := TX_FREE;
end;

function bank_idle(b: Bank): boolean;
begin
  return !reading[b].valid & !corrected[b].valid & !update[b].valid & !bypass[b].valid;
end;

function free_entries(): 0..TABLE_SIZE;
  var n: 0..TABLE_SIZE;
begin
  n := 0;
  for t: Txn do
    if table[t].phase = TX_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function unblock_waiting(b: Bank): boolean;
begin
  return exists t: Txn do table[t].phase = TX_UNBLOCK & table[t].bank = b end;
end;

function can_reserve(): boolean;
begin
  return free_entries() > table_reserved
    & egress_count + egress_reserved + EGRESS_RESERVE <= EGRESS_DEPTH
    & (FAULT = 3 | result_count + result_reserved + RESULT_RESERVE <= RESULT_DEPTH - 1);
end;

function gap_allowed(gap: Gap): boolean;
begin
  return gap = 2 | gap >= 4 | (FAULT = 1 & gap = 3);
end;

function next_gap(b: Bank): Gap;
begin
  if since[b] < 4 then
    return since[b] + 1;
  end;
  return 4;
end;

-- Decode a steering choice. Banks from DATA_BANKS on carry no entries:
-- they load the steering, the port and the egress path only.
function choice_bank(choice: 1..CHOICES): Bank;
begin
  if choice <= DATA_CHOICES then
    return 0;
  end;
  return DATA_BANKS + (choice - 1 - DATA_CHOICES) / INTENT_COUNT;
end;

function choice_set(choice: 1..CHOICES): SetIndex;
begin
  if choice <= DATA_CHOICES then
    return ((choice - 1) / (INTENT_COUNT * WAY_COUNT)) % SET_COUNT;
  end;
  return 0;
end;

function choice_way(choice: 1..CHOICES): Way;
begin
  if choice <= DATA_CHOICES then
    return ((choice - 1) / INTENT_COUNT) % WAY_COUNT;
  end;
  return 0;
end;

function choice_intent(choice: 1..CHOICES): Intent;
begin
  return intent_of((choice - 1) % INTENT_COUNT);
end;

function unblock_ready(): boolean;
begin
  return exists t: Txn do table[t].phase = TX_UNBLOCK & gap_allowed(next_gap(table[t].bank)) end;
end;

-- Steering decides from the registered state of the previous cycle.
function lookup_allowed(b: Bank): boolean;
begin
  return gap_allowed(next_gap(b)) & !unblock_waiting(b) & !unblock_ready() & can_reserve();
end;

-- Initial state

startstate
begin
  for b: Bank do
    since[b] := 4;
    clear_operation(reading[b]);
    clear_operation(corrected[b]);
    clear_update(update[b]);
    clear_bypass(bypass[b]);
    for s: SetIndex do
      for w: Way do
        sram[b][s].ways[w].version := 0;
        sram[b][s].ways[w].busy := false;
      end;
      sram[b][s].lru := 0;
      reference[b][s] := sram[b][s];
    end;
  end;
  for t: Txn do
    clear_transaction(t);
    acks_owed[t] := 0;
  end;
  table_reserved := 0;
  undefine results;
  result_count := 0;
  result_reserved := 0;
  undefine egress;
  egress_count := 0;
  egress_reserved := 0;
  credits := MESH_CREDITS;
  ack_full := false;
  undefine ack_txn;
  ack_wait := 0;
end;

-- One clock edge. The parameters are this cycle's inputs: the lookup that
-- steering may issue (bank, set, way and what the request asks for), an
-- acknowledgment arriving from the mesh, and an egress credit.

ruleset choice: 0..CHOICES; ack_in: MessageTag; credit_in: boolean do
  rule "clock edge"
    (choice = 0 | lookup_allowed(choice_bank(choice)))
    & (ack_in = UNCOUNTED | (!ack_full & acks_owed[ack_in] > 0))
    & (!credit_in | credits < MESH_CREDITS)
  ==>
  var old_reading: array[Bank] of Operation;
  var old_corrected: array[Bank] of Operation;
  var old_update: array[Bank] of Update;
  var old_bypass: array[Bank] of Bypass;
  var wrote: array[Bank] of boolean;
  var unblock_queued: array[Txn] of boolean;
  var new_messages: array[0..2] of MessageTag;
  var new_count: 0..3;
  var m: MessageTag;
  var t: Txn;
  var found: boolean;
  var view: SetData;
  var result: Outcome;
  var gap: array[Bank] of Gap;
  var issued: boolean;
  var target: Bank;
  begin
    for b: Bank do
      old_reading[b] := reading[b];
      old_corrected[b] := corrected[b];
      old_update[b] := update[b];
      old_bypass[b] := bypass[b];
      wrote[b] := false;
    end;
    for x: Txn do
      unblock_queued[x] := table[x].phase = TX_UNBLOCK;
    end;
    undefine new_messages;
    new_count := 0;

    -- send the egress queue head
    if egress_count > 0 & credits > 0 then
      m := egress[0];
      for i: 0..EGRESS_DEPTH-2 do
        if i + 1 < egress_count then
          egress[i] := egress[i+1];
        end;
      end;
      undefine egress[egress_count - 1];
      egress_count := egress_count - 1;
      credits := credits - 1;
      if m != UNCOUNTED then
        table[m].unsent := table[m].unsent - 1;
        table[m].count := table[m].count + 1;
        if FAULT = 5 then
          table[m].count := table[m].count + 1;
        end;
        acks_owed[m] := acks_owed[m] + 1;
      end;
    end;

    -- take the acknowledgment buffer head
    if ack_full then
      t := ack_txn;
      assert table[t].phase = TX_OPEN & table[t].count > 0 "acknowledgment for no open count";
      if table[t].count = 1 & table[t].unsent = 0 & table[t].completion
         & result_count + result_reserved >= RESULT_DEPTH then
        -- a completing acknowledgment waits for an unreserved slot
        assert ack_wait < WAIT_LIMIT "completion starves";
        ack_wait := ack_wait + 1;
      else
        table[t].count := table[t].count - 1;
        ack_full := false;
        undefine ack_txn;
        ack_wait := 0;
        if table[t].count = 0 & table[t].unsent = 0 then
          if table[t].completion then
            new_messages[new_count] := UNCOUNTED;
            new_count := new_count + 1;
          else
            egress_reserved := egress_reserved - 1;
          end;
          table[t].phase := TX_UNBLOCK;
          table[t].wait := 0;
        end;
      end;
    end;

    -- write edge: SRAM write, bypass register and bank result
    for b: Bank do
      if old_update[b].valid then
        if old_update[b].write_way then
          if b < DATA_BANKS then
            sram[b][old_update[b].set].ways[old_update[b].way] := old_update[b].entry;
          end;
          wrote[b] := true;
        end;
        if old_update[b].write_lru then
          if b < DATA_BANKS then
            sram[b][old_update[b].set].lru := old_update[b].lru;
          end;
          wrote[b] := true;
        end;
        if wrote[b] & b < DATA_BANKS then
          clear_bypass(bypass[b]);
          bypass[b].valid := true;
          bypass[b].set := old_update[b].set;
          bypass[b].way := old_update[b].way;
          bypass[b].write_way := old_update[b].write_way;
          if old_update[b].write_way then
            bypass[b].entry := old_update[b].entry;
          end;
          bypass[b].write_lru := old_update[b].write_lru;
          if old_update[b].write_lru then
            bypass[b].lru := old_update[b].lru;
          end;
        else
          clear_bypass(bypass[b]);
        end;

        if old_update[b].kind = LOOKUP then
          -- open the transaction in the reserved entry
          assert table_reserved > 0 "lookup result without a reserved table entry";
          table_reserved := table_reserved - 1;
          m := UNCOUNTED;
          if old_update[b].opens then
            found := false;
            for x: Txn do
              if !found & table[x].phase = TX_FREE then
                found := true;
                t := x;
              end;
            end;
            assert found "transaction table overflow";
            table[t].phase := TX_OPEN;
            table[t].bank := b;
            table[t].set := old_update[b].set;
            table[t].way := old_update[b].way;
            table[t].count := 0;
            table[t].unsent := old_update[b].counted;
            table[t].completion := old_update[b].completion;
            table[t].wait := 0;
            m := t;
          end;

          -- queue the messages in production order
          if old_update[b].messages - old_update[b].counted = 1 then
            new_messages[new_count] := UNCOUNTED;
            new_count := new_count + 1;
          end;
          for i: 1..2 do
            if i <= old_update[b].counted then
              new_messages[new_count] := m;
              new_count := new_count + 1;
            end;
          end;

          -- release what the result does not use
          if FAULT != 3 then
            result_reserved := result_reserved - RESULT_RESERVE;
          end;
          if old_update[b].opens then
            egress_reserved := egress_reserved - (EGRESS_RESERVE - old_update[b].messages - 1);
          else
            egress_reserved := egress_reserved - (EGRESS_RESERVE - old_update[b].messages);
          end;
        end;
      else
        clear_bypass(bypass[b]);
      end;
    end;

    -- update stage: bypass, check against the reference, register the update
    for b: Bank do
      if old_corrected[b].valid & b >= DATA_BANKS then
        view := sram[b][0];
      elsif old_corrected[b].valid then
        view := old_corrected[b].view;
      end;
      if old_corrected[b].valid & b < DATA_BANKS then
        if old_bypass[b].valid & (old_bypass[b].set = old_corrected[b].set | FAULT = 2) then
          if old_bypass[b].set = old_corrected[b].set then
            cover "same-set operation two cycles later takes the bypass" true;
          end;
          if old_bypass[b].write_way then
            view.ways[old_bypass[b].way] := old_bypass[b].entry;
          end;
          if old_bypass[b].write_lru then
            view.lru := old_bypass[b].lru;
          end;
        end;
        assert same_set_data(view, old_corrected[b].expected) "lookup misses the latest update of its set";
      end;

      if old_corrected[b].valid then

        result := outcome(old_corrected[b].kind, old_corrected[b].intent, old_corrected[b].way, view);
        if old_corrected[b].kind = LOOKUP & view.ways[old_corrected[b].way].busy then
          cover "lookup to a busy way retried" true;
        end;
        clear_update(update[b]);
        update[b].valid := true;
        update[b].kind := old_corrected[b].kind;
        update[b].set := old_corrected[b].set;
        update[b].way := old_corrected[b].way;
        update[b].write_way := result.writes;
        if result.writes then
          update[b].entry := result.entry;
        end;
        update[b].write_lru := result.write_lru;
        if result.write_lru then
          update[b].lru := 1 - view.lru;
        end;
        if old_corrected[b].kind = LOOKUP then
          update[b].messages := result.messages;
          update[b].counted := result.counted;
          update[b].opens := result.opens;
          update[b].completion := result.completion;
        end;
      else
        clear_update(update[b]);
      end;
      corrected[b] := old_reading[b];
    end;

    -- Write one message a cycle into the egress queue. The result buffer
    -- is bypassed when empty, so it must hold only what is left over.
    assert result_count + new_count <= RESULT_DEPTH + 1 "result buffer overflow";
    if result_count + new_count > 0 then
      assert egress_count < EGRESS_DEPTH "egress queue overflow";
      assert egress_reserved > 0 "egress write without a reserved entry";
      egress_reserved := egress_reserved - 1;
      if result_count > 0 then
        egress[egress_count] := results[0];
        for i: 0..RESULT_DEPTH-1 do
          if i + 1 < result_count then
            results[i] := results[i+1];
          end;
        end;
        undefine results[result_count - 1];
        result_count := result_count - 1;
        for i: 0..2 do
          if i < new_count then
            results[result_count] := new_messages[i];
            result_count := result_count + 1;
          end;
        end;
      else
        egress[egress_count] := new_messages[0];
        for i: 1..2 do
          if i < new_count then
            results[result_count] := new_messages[i];
            result_count := result_count + 1;
          end;
        end;
      end;
      egress_count := egress_count + 1;
    end;

    -- steering: an unblock first, then one lookup
    for b: Bank do
      gap[b] := next_gap(b);
    end;
    issued := false;
    for x: Txn do
      if !issued & unblock_queued[x] then
        if gap_allowed(gap[table[x].bank]) then
          issued := true;
          target := table[x].bank;
          reading[target].valid := true;
          reading[target].kind := UNBLOCK;
          reading[target].set := table[x].set;
          reading[target].way := table[x].way;
          reading[target].intent := GRANT;
          clear_transaction(x);
        end;
      end;
    end;
    for x: Txn do
      if table[x].phase = TX_UNBLOCK then
        cover "unblock waits for its bank" true;
        assert table[x].wait < WAIT_LIMIT "unblock starves";
        table[x].wait := table[x].wait + 1;
      end;
    end;

    if choice > 0 then
      assert !issued "lookup and unblock in one cycle";
      issued := true;
      target := choice_bank(choice);
      reading[target].valid := true;
      reading[target].kind := LOOKUP;
      reading[target].set := choice_set(choice);
      reading[target].way := choice_way(choice);
      reading[target].intent := choice_intent(choice);
      table_reserved := table_reserved + 1;
      egress_reserved := egress_reserved + EGRESS_RESERVE;
      if FAULT != 3 then
        result_reserved := result_reserved + RESULT_RESERVE;
      end;
    end;

    -- read edge of the issued operation, checked against the port
    for b: Bank do
      if issued & target = b then
        assert !wrote[b] "way read and written on one edge";
        if b < DATA_BANKS then
          reading[b].view := sram[b][reading[b].set];
          reading[b].expected := reference[b][reading[b].set];
          result := outcome(reading[b].kind, reading[b].intent, reading[b].way, reference[b][reading[b].set]);
          apply(reference[b][reading[b].set], reading[b].way, result);
        end;
        since[b] := 0;
      else
        clear_operation(reading[b]);
        since[b] := gap[b];
      end;
    end;

    -- inputs
    if ack_in != UNCOUNTED then
      acks_owed[ack_in] := acks_owed[ack_in] - 1;
      ack_full := true;
      ack_txn := ack_in;
      ack_wait := 0;
    end;
    if credit_in then
      credits := credits + 1;
    end;

    -- Rebase the versions of an idle bank on the reference. Only a
    -- difference between the two can matter, and this keeps the state
    -- count down.
    for b: Bank do
      if bank_idle(b) then
        for s: SetIndex do
          for w: Way do
            sram[b][s].ways[w].version := (sram[b][s].ways[w].version + reference[b][s].ways[w].version) % 2;
            reference[b][s].ways[w].version := 0;
          end;
          sram[b][s].lru := (sram[b][s].lru + reference[b][s].lru) % 2;
          reference[b][s].lru := 0;
        end;
      end;
    end;
  end;
end;

-- Properties

invariant "SRAM matches the reference when a bank is idle"
  forall b: Bank do
    !bank_idle(b)
    | forall s: SetIndex do same_set_data(sram[b][s], reference[b][s]) end
  end;

liveness "pipeline drains"
  !CHECK_DRAIN
  | forall b: Bank do bank_idle(b) end
  & forall t: Txn do table[t].phase = TX_FREE & acks_owed[t] = 0 end
  & result_count = 0
  & egress_count = 0
  & !ack_full;

cover "egress queue full with credits withheld" egress_count + egress_reserved = EGRESS_DEPTH & credits = 0;
cover "result buffer at its limit" result_count + result_reserved >= RESULT_DEPTH - 1;
cover "both transaction entries open" forall t: Txn do table[t].phase = TX_OPEN end;
cover "two banks in flight" forall b: Bank do !bank_idle(b) end;
