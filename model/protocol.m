-- Fisher-DIR message protocol

const
  -- Cores 0 and 1 form quadrant 0 and cluster 0, core 2 (and 3) the others.
  CORE_COUNT: 3;
  GROUP_SIZE: 2;
  GROUP_COUNT: 2;

  -- Lines, all in one set
  ADDRESS_COUNT: 3;
  WAY_COUNT: 2;

  -- Slice resources. Four egress entries are the fewest that let a lookup
  -- reserve its three while another transaction holds its completion entry.
  TABLE_SIZE: 2;
  EGRESS_DEPTH: 4;
  EGRESS_RESERVE: 3;
  MESH_CREDITS: 2;
  INBOX_DEPTH: 2;

  -- Cores with a request outstanding at one time
  ACTIVE_LIMIT: 2;

  -- Data versions
  CURRENT: 1;
  STALE: 0;

  -- Core rules: 0 as amended, 1 with an Inv held behind a waiting GetX,
  -- 2 with GetS data kept for the waiting load only after an Inv.
  CORE_RULES: 0;

  -- Seeded faults for the checker's own test: 0 none, 1 unblock before
  -- the completion, 2 completion with messages unsent, 3 GetS granted E
  -- past the owner, 4 core ignores an Inv in I, 5 mesh reorders, 6 GetS
  -- to an O line granted from memory.
  FAULT: 0;

type
  Core: 0..CORE_COUNT-1;
  Group: 0..GROUP_COUNT-1;
  Member: 0..GROUP_SIZE-1;
  Address: scalarset(ADDRESS_COUNT);
  Way: 0..WAY_COUNT-1;
  Txn: 0..TABLE_SIZE-1;
  Value: 0..1;
  Count: 0..CORE_COUNT+1;
  CoreMask: array[Core] of boolean;

  DirState: enum {DIR_I, DIR_S, DIR_EM, DIR_O};

  DirEntry: record
    state: DirState;
    busy: boolean;
    tag: Address;
    owner: Core;
    cluster_format: boolean;
    quadrant: Group;
    bits: array[Member] of boolean;
  end;

  Opcode: enum {GETS, GETX, PUTM};

  MessageKind: enum {GRANT_S, GRANT_E, GRANT_M, FWD_GETS, FWD_GETX, INV, RETRY, PUT_ACK};

  Message: record
    kind: MessageKind;
    address: Address;
    txn: Txn;
    requester: Core;
    mask: CoreMask;
  end;

  CoreState: enum {CS_I, CS_S, CS_E, CS_M, CS_O, CS_IS_D, CS_IM_AD, CS_IM_A,
                   CS_SM_AD, CS_OM_A, CS_MI_A, CS_II_A};

  CoreLine: record
    state: CoreState;
    value: Value;
    request_sent: boolean;
    load_only: boolean;
    inv_held: boolean;
    held_txn: Txn;
  end;

  DataMessage: record
    present: boolean;
    value: Value;
    txn: Txn;
  end;

  TxnKind: enum {TX_FORWARD_S, TX_INVALIDATE, TX_RECALL};
  TxnPhase: enum {TP_FREE, TP_OPEN, TP_UNBLOCKED};

  Transaction: record
    phase: TxnPhase;
    kind: TxnKind;
    address: Address;
    requester: Core;
    count: Count;
    unsent: 0..2;
    has_completion: boolean;
    completion: MessageKind;
  end;

var
  ways: array[Way] of DirEntry;
  lru_way: Way;
  table: array[Txn] of Transaction;

  egress: array[0..EGRESS_DEPTH-1] of Message;
  egress_count: 0..EGRESS_DEPTH;
  egress_reserved: 0..EGRESS_DEPTH;
  mesh_credits: 0..MESH_CREDITS;
  mesh_credits_held: 0..MESH_CREDITS;

  inbox: array[Core] of array[0..INBOX_DEPTH-1] of Message;
  inbox_count: array[Core] of 0..INBOX_DEPTH;

  acks_in_flight: array[Txn] of Count;
  ack_buffer_full: boolean;
  ack_buffer_txn: Txn;

  cache: array[Core] of array[Address] of CoreLine;
  data: array[Core] of array[Address] of DataMessage;

  memory: array[Address] of Value;

-- Sharer field

function holders(entry: DirEntry): CoreMask;
  var mask: CoreMask;
begin
  for c: Core do
    if entry.cluster_format then
      mask[c] := entry.bits[c / GROUP_SIZE];
    else
      mask[c] := c / GROUP_SIZE = entry.quadrant & entry.bits[c % GROUP_SIZE];
    end;
  end;
  return mask;
end;

function mask_count(mask: CoreMask): Count;
  var n: Count;
begin
  n := 0;
  for c: Core do
    if mask[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function mask_empty(mask: CoreMask): boolean;
begin
  return forall c: Core do !mask[c] end;
end;

function single_mask(c: Core): CoreMask;
  var mask: CoreMask;
begin
  for d: Core do
    mask[d] := d = c;
  end;
  return mask;
end;

procedure set_only_holder(var entry: DirEntry; c: Core);
begin
  for m: Member do
    entry.bits[m] := false;
  end;
  if entry.cluster_format then
    entry.bits[c / GROUP_SIZE] := true;
  else
    entry.quadrant := c / GROUP_SIZE;
    entry.bits[c % GROUP_SIZE] := true;
  end;
end;

procedure add_holder(var entry: DirEntry; c: Core);
  var any: boolean;
begin
  if !entry.cluster_format & c / GROUP_SIZE != entry.quadrant then
    -- convert to cluster bits, one cluster per quadrant at this size
    any := exists m: Member do entry.bits[m] end;
    for m: Member do
      entry.bits[m] := false;
    end;
    entry.bits[entry.quadrant] := any;
    entry.cluster_format := true;
    undefine entry.quadrant;
    cover "exact entry converted to cluster format" true; -- three cores
  end;
  if entry.cluster_format then
    entry.bits[c / GROUP_SIZE] := true;
  else
    entry.bits[c % GROUP_SIZE] := true;
  end;
end;

procedure remove_holder(var entry: DirEntry; c: Core);
begin
  if !entry.cluster_format then
    entry.bits[c % GROUP_SIZE] := false;
  end;
end;

procedure new_entry(var entry: DirEntry; a: Address; r: Core);
begin
  entry.state := DIR_EM;
  entry.busy := false;
  entry.tag := a;
  entry.owner := r;
  entry.cluster_format := false;
  for m: Member do
    entry.bits[m] := false;
  end;
  entry.quadrant := r / GROUP_SIZE;
  entry.bits[r % GROUP_SIZE] := true;
end;

-- Egress and table helpers

procedure emit(kind: MessageKind; a: Address; t: Txn; has_txn: boolean; r: Core; mask: CoreMask);
begin
  assert egress_reserved > 0 & egress_count < EGRESS_DEPTH "egress message without a reserved entry";
  egress_reserved := egress_reserved - 1;
  egress[egress_count].kind := kind;
  egress[egress_count].address := a;
  if has_txn then
    egress[egress_count].txn := t;
  else
    undefine egress[egress_count].txn;
  end;
  egress[egress_count].requester := r;
  egress[egress_count].mask := mask;
  egress_count := egress_count + 1;
end;

procedure open_transaction(t: Txn; kind: TxnKind; a: Address; r: Core; unsent: 0..2; completion: MessageKind; has_completion: boolean);
begin
  table[t].phase := TP_OPEN;
  table[t].kind := kind;
  table[t].address := a;
  table[t].requester := r;
  table[t].count := 0;
  table[t].unsent := unsent;
  table[t].has_completion := has_completion;
  if has_completion then
    table[t].completion := completion;
  else
    undefine table[t].completion;
  end;
end;

function free_txn(): Txn;
begin
  for t: Txn do
    if table[t].phase = TP_FREE then
      return t;
    end;
  end;
  error "no free transaction entry";
end;

procedure touch_lru(w: Way);
begin
  lru_way := (w + 1) % WAY_COUNT;
end;

procedure clear_way(w: Way);
begin
  ways[w].state := DIR_I;
  ways[w].busy := false;
  undefine ways[w].tag;
  undefine ways[w].owner;
  undefine ways[w].cluster_format;
  undefine ways[w].quadrant;
  undefine ways[w].bits;
end;

function request_opcode(state: CoreState): Opcode;
begin
  switch state
  case CS_IS_D:
    return GETS;
  case CS_IM_AD, CS_SM_AD, CS_OM_A:
    return GETX;
  case CS_MI_A, CS_II_A:
    return PUTM;
  else
    error "request sent from a state without a request";
  end;
end;

-- Directory lookup

procedure lookup(r: Core; a: Address);
  var opcode: Opcode;
  var hit: boolean;
  var w: Way;
  var victim_found: boolean;
  var victim: Way;
  var t: Txn;
  var stored: 0..EGRESS_DEPTH;
  var keep: 0..1;
  var others: CoreMask;
  var owner: Core;
  var entry: DirEntry;
begin
  opcode := request_opcode(cache[r][a].state);
  cache[r][a].request_sent := false;

  -- reserve one table entry and three egress entries
  t := free_txn();
  egress_reserved := egress_reserved + EGRESS_RESERVE;
  stored := egress_count;
  keep := 0;

  -- match
  hit := false;
  for x: Way do
    if ways[x].state != DIR_I then
      if ways[x].tag = a then
        hit := true;
        w := x;
      end;
    end;
  end;

  -- messages of a later request must follow the line's open completion
  if !(hit & ways[w].busy) then
    assert forall x: Txn do
      table[x].phase = TP_FREE | table[x].address != a
    end "message of a later request overtakes a completion";
  end;

  if hit & ways[w].busy then
    cover "request to a busy line retried" true;
    emit(RETRY, a, 0, false, r, single_mask(r));

  elsif opcode = PUTM then
    if hit & ways[w].state != DIR_S & ways[w].owner = r then
      if ways[w].state = DIR_EM then
        cover "PutM from the owner of an EM line" true;
        clear_way(w);
      else
        cover "PutM from the owner of an O line" true;
        entry := ways[w];
        remove_holder(entry, r);
        undefine entry.owner;
        entry.state := DIR_S;
        if mask_empty(holders(entry)) then
          clear_way(w);
        else
          ways[w] := entry;
        end;
      end;
    else
      cover "PutM that misses or is not from the owner" true;
    end;
    emit(PUT_ACK, a, 0, false, r, single_mask(r));

  elsif !hit then
    victim_found := false;
    for x: Way do
      if !victim_found & ways[x].state = DIR_I then
        victim_found := true;
        w := x;
      end;
    end;

    if victim_found then
      -- allocate the lowest free way
      new_entry(ways[w], a, r);
      touch_lru(w);
      if opcode = GETS then
        cover "GetS miss granted E" true;
        emit(GRANT_E, a, 0, false, r, single_mask(r));
      else
        cover "GetX miss granted M" true;
        emit(GRANT_M, a, 0, false, r, single_mask(r));
      end;

    else
      -- recall the LRU way, or the lowest way that is not busy
      if !ways[lru_way].busy then
        victim_found := true;
        victim := lru_way;
      else
        for x: Way do
          if !victim_found & !ways[x].busy then
            victim_found := true;
            victim := x;
          end;
        end;
      end;

      emit(RETRY, a, 0, false, r, single_mask(r));
      if victim_found then
        cover "miss in a full set recalls a way" true; -- three addresses
        others := holders(ways[victim]);
        emit(INV, ways[victim].tag, t, true, r, others);
        ways[victim].busy := true;
        open_transaction(t, TX_RECALL, ways[victim].tag, r, 1, INV, false);
      else
      end;
    end;

  else
    -- hit on an idle line
    entry := ways[w];
    touch_lru(w);

    if entry.state = DIR_S then
      if opcode = GETS then
        cover "GetS to S granted S" true;
        add_holder(ways[w], r);
        emit(GRANT_S, a, 0, false, r, single_mask(r));
      else
        others := holders(entry);
        others[r] := false;
        new_entry(ways[w], a, r);
        ways[w].cluster_format := entry.cluster_format;
        set_only_holder(ways[w], r);
        if entry.cluster_format then
          undefine ways[w].quadrant;
        end;
        if mask_empty(others) then
          cover "GetX to S with no others granted M" true;
          emit(GRANT_M, a, 0, false, r, single_mask(r));
        else
          cover "GetX to S invalidates the others" true;
          emit(INV, a, t, true, r, others);
          ways[w].busy := true;
          open_transaction(t, TX_INVALIDATE, a, r, 1, GRANT_M, true);
          keep := 1;
        end;
      end;

    elsif entry.owner != r then
      owner := entry.owner;
      if opcode = GETS & FAULT = 6 & entry.state = DIR_O then
        add_holder(ways[w], r);
        emit(GRANT_S, a, 0, false, r, single_mask(r));
      elsif opcode = GETS & FAULT = 3 then
        add_holder(ways[w], r);
        ways[w].owner := r;
        ways[w].state := DIR_EM;
        emit(GRANT_E, a, 0, false, r, single_mask(r));
      elsif opcode = GETS then
        cover "GetS to an owned line forwarded" true;
        add_holder(ways[w], r);
        ways[w].state := DIR_O;
        ways[w].busy := true;
        emit(FWD_GETS, a, t, true, r, single_mask(owner));
        open_transaction(t, TX_FORWARD_S, a, r, 1, GRANT_S, false);
      else
        others := holders(entry);
        others[r] := false;
        others[owner] := false;
        new_entry(ways[w], a, r);
        ways[w].cluster_format := entry.cluster_format;
        set_only_holder(ways[w], r);
        if entry.cluster_format then
          undefine ways[w].quadrant;
        end;
        ways[w].busy := true;
        emit(FWD_GETX, a, t, true, r, single_mask(owner));
        if mask_empty(others) then
          cover "GetX to an owned line forwarded" true;
          open_transaction(t, TX_INVALIDATE, a, r, 1, GRANT_M, true);
        else
          cover "GetX to an owned line forwarded with invalidations" true; -- three cores
            emit(INV, a, t, true, r, others);
          open_transaction(t, TX_INVALIDATE, a, r, 2, GRANT_M, true);
        end;
        keep := 1;
      end;

    else
      -- request from the recorded owner
      others := holders(entry);
      others[r] := false;
      new_entry(ways[w], a, r);
      ways[w].cluster_format := entry.cluster_format;
      set_only_holder(ways[w], r);
      if entry.cluster_format then
        undefine ways[w].quadrant;
      end;
      if mask_empty(others) then
        if opcode = GETS then
          emit(GRANT_E, a, 0, false, r, single_mask(r));
        else
          emit(GRANT_M, a, 0, false, r, single_mask(r));
        end;
      else
        cover "owner request invalidates the others" true;
        emit(INV, a, t, true, r, others);
        ways[w].busy := true;
        if opcode = GETS then
          open_transaction(t, TX_INVALIDATE, a, r, 1, GRANT_E, true);
        else
          open_transaction(t, TX_INVALIDATE, a, r, 1, GRANT_M, true);
        end;
        keep := 1;
      end;
    end;
  end;

  -- release what the result did not use
  egress_reserved := egress_reserved - (EGRESS_RESERVE - (egress_count - stored) - keep);
end;

-- Core side

procedure send_ack(t: Txn);
begin
  assert acks_in_flight[t] < CORE_COUNT + 1 "acknowledgment count overflow";
  acks_in_flight[t] := acks_in_flight[t] + 1;
end;

procedure send_data(requester: Core; a: Address; v: Value; t: Txn);
begin
  assert !data[requester][a].present "second data message to one requester";
  data[requester][a].present := true;
  data[requester][a].value := v;
  data[requester][a].txn := t;
end;

procedure set_state(c: Core; a: Address; state: CoreState);
begin
  cache[c][a].state := state;
  switch state
  case CS_I, CS_IS_D, CS_IM_AD, CS_II_A:
    undefine cache[c][a].value;
  else
  end;
end;

procedure write_back(c: Core; a: Address);
begin
  memory[a] := cache[c][a].value;
end;

procedure act_on_inv(c: Core; a: Address; t: Txn);
begin
  switch cache[c][a].state
  case CS_I:
    if FAULT = 4 then
      return;
    end;
    cover "Inv to a core that does not hold the line" true;
  case CS_S:
    set_state(c, a, CS_I);
  case CS_E, CS_M, CS_O:
    write_back(c, a);
    set_state(c, a, CS_I);
  case CS_MI_A:
    set_state(c, a, CS_II_A);
  case CS_II_A:
  case CS_IS_D:
    if CORE_RULES = 2 then
      cache[c][a].load_only := true;
    end;
  case CS_IM_AD:
  case CS_SM_AD:
    cover "Inv to a core whose GetX waits" true;
    set_state(c, a, CS_IM_AD);
  case CS_OM_A:
    write_back(c, a);
    set_state(c, a, CS_IM_AD);
  else
    error "unexpected Inv";
  end;
  send_ack(t);
end;

procedure finish_request(c: Core; a: Address; state: CoreState);
begin
  if cache[c][a].load_only then
    set_state(c, a, CS_I);
  else
    set_state(c, a, state);
  end;
  cache[c][a].load_only := false;
  if cache[c][a].inv_held then
    cache[c][a].inv_held := false;
    act_on_inv(c, a, cache[c][a].held_txn);
    undefine cache[c][a].held_txn;
  end;
end;

procedure receive(c: Core; m: Message);
  var a: Address;
begin
  a := m.address;
  switch m.kind
  case GRANT_S:
    assert cache[c][a].state = CS_IS_D "unexpected GrantS";
    cache[c][a].value := memory[a];
    assert cache[c][a].value = CURRENT "stale data with a grant";
    finish_request(c, a, CS_S);

  case GRANT_E:
    assert cache[c][a].state = CS_IS_D "unexpected GrantE";
    cache[c][a].value := memory[a];
    assert cache[c][a].value = CURRENT "stale data with a grant";
    finish_request(c, a, CS_E);

  case GRANT_M:
    switch cache[c][a].state
    case CS_IM_AD:
      cache[c][a].value := memory[a];
    case CS_IM_A, CS_SM_AD, CS_OM_A:
    else
      error "unexpected GrantM";
    end;
    assert cache[c][a].value = CURRENT "stale data with a grant";
    finish_request(c, a, CS_M);

  case FWD_GETS:
    switch cache[c][a].state
    case CS_E, CS_M, CS_O:
      send_data(m.requester, a, cache[c][a].value, m.txn);
      set_state(c, a, CS_O);
    case CS_OM_A, CS_MI_A:
      send_data(m.requester, a, cache[c][a].value, m.txn);
    else
      error "unexpected FwdGetS";
    end;

  case FWD_GETX:
    switch cache[c][a].state
    case CS_E, CS_M, CS_O:
      send_data(m.requester, a, cache[c][a].value, m.txn);
      set_state(c, a, CS_I);
    case CS_OM_A:
      send_data(m.requester, a, cache[c][a].value, m.txn);
      set_state(c, a, CS_IM_AD);
    case CS_MI_A:
      send_data(m.requester, a, cache[c][a].value, m.txn);
      set_state(c, a, CS_II_A);
    else
      error "unexpected FwdGetX";
    end;

  case INV:
    switch cache[c][a].state
    case CS_IM_AD, CS_SM_AD, CS_OM_A, CS_IM_A:
      if CORE_RULES = 1 then
        assert !cache[c][a].inv_held "second held Inv";
        cache[c][a].inv_held := true;
        cache[c][a].held_txn := m.txn;
      else
        act_on_inv(c, a, m.txn);
      end;
    else
      act_on_inv(c, a, m.txn);
    end;

  case RETRY:
    switch cache[c][a].state
    case CS_IS_D, CS_IM_AD, CS_SM_AD, CS_OM_A, CS_MI_A, CS_II_A:
      assert !cache[c][a].request_sent "Retry with the request still in flight";
      cache[c][a].request_sent := true;
    else
      error "unexpected Retry";
    end;

  case PUT_ACK:
    switch cache[c][a].state
    case CS_MI_A, CS_II_A:
      set_state(c, a, CS_I);
    else
      error "unexpected PutAck";
    end;
  end;
end;

-- Initial state

startstate
begin
  for w: Way do
    clear_way(w);
  end;
  lru_way := 0;
  for t: Txn do
    table[t].phase := TP_FREE;
    undefine table[t].kind;
    undefine table[t].address;
    undefine table[t].requester;
    undefine table[t].count;
    undefine table[t].unsent;
    undefine table[t].has_completion;
    undefine table[t].completion;
    acks_in_flight[t] := 0;
  end;
  undefine egress;
  egress_count := 0;
  egress_reserved := 0;
  mesh_credits := MESH_CREDITS;
  mesh_credits_held := 0;
  undefine inbox;
  for c: Core do
    inbox_count[c] := 0;
  end;
  ack_buffer_full := false;
  undefine ack_buffer_txn;
  for c: Core do
    for a: Address do
      cache[c][a].state := CS_I;
      undefine cache[c][a].value;
      cache[c][a].request_sent := false;
      cache[c][a].load_only := false;
      cache[c][a].inv_held := false;
      undefine cache[c][a].held_txn;
      data[c][a].present := false;
      undefine data[c][a].value;
      undefine data[c][a].txn;
    end;
  end;
  for a: Address do
    memory[a] := CURRENT;
  end;
end;

-- Core rules

function core_idle(c: Core): boolean;
begin
  return forall a: Address do
    !cache[c][a].request_sent
    & (cache[c][a].state = CS_I | cache[c][a].state = CS_S | cache[c][a].state = CS_E
       | cache[c][a].state = CS_M | cache[c][a].state = CS_O)
  end;
end;

function active_cores(): 0..CORE_COUNT;
  var n: 0..CORE_COUNT;
begin
  n := 0;
  for c: Core do
    if !core_idle(c) then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_start(c: Core): boolean;
begin
  return core_idle(c) & active_cores() < ACTIVE_LIMIT;
end;

ruleset c: Core; a: Address do
  alias line: cache[c][a] do

  rule "core sends GetS"
    line.state = CS_I & may_start(c)
  ==>
  begin
    set_state(c, a, CS_IS_D);
    line.request_sent := true;
  end;

  rule "core sends GetX"
    (line.state = CS_I | line.state = CS_S | line.state = CS_O) & may_start(c)
  ==>
  begin
    switch line.state
    case CS_I:
      set_state(c, a, CS_IM_AD);
    case CS_S:
      set_state(c, a, CS_SM_AD);
    case CS_O:
      set_state(c, a, CS_OM_A);
    end;
    line.request_sent := true;
  end;

  rule "core writes"
    line.state = CS_E | line.state = CS_M
  ==>
  begin
    -- Keep the version as current or stale, because the checks compare
    -- nothing else. Every other copy is older than this write.
    line.state := CS_M;
    line.value := CURRENT;
    memory[a] := STALE;
  end;

  rule "core drops an S copy"
    line.state = CS_S
  ==>
  begin
    set_state(c, a, CS_I);
  end;

  rule "core evicts an owned line"
    (line.state = CS_E | line.state = CS_M | line.state = CS_O) & may_start(c)
  ==>
  begin
    write_back(c, a);
    line.state := CS_MI_A;
    line.request_sent := true;
  end;

  rule "core takes forwarded data"
    data[c][a].present
  ==>
  begin
    switch line.state
    case CS_IS_D:
      line.value := data[c][a].value;
      assert line.value = CURRENT "stale data from the owner";
      send_ack(data[c][a].txn);
      finish_request(c, a, CS_S);
    case CS_IM_AD, CS_SM_AD:
      line.value := data[c][a].value;
      send_ack(data[c][a].txn);
      line.state := CS_IM_A;
    else
      error "unexpected data";
    end;
    data[c][a].present := false;
    undefine data[c][a].value;
    undefine data[c][a].txn;
  end;

  end;
end;

ruleset c: Core do
  rule "core takes a message"
    inbox_count[c] > 0
  ==>
  var m: Message;
  var slot: 0..INBOX_DEPTH-1;
  begin
    slot := 0;
    if FAULT = 5 & inbox_count[c] = 2 then
      slot := 1;
    end;
    m := inbox[c][slot];
    for i: 0..INBOX_DEPTH-1 do
      if i >= slot & i + 1 < inbox_count[c] then
        inbox[c][i] := inbox[c][i+1];
      end;
    end;
    undefine inbox[c][inbox_count[c] - 1];
    inbox_count[c] := inbox_count[c] - 1;
    receive(c, m);
  end;
end;

-- Slice rules

ruleset c: Core; a: Address do
  rule "slice looks up a request"
    cache[c][a].request_sent
    & exists t: Txn do table[t].phase = TP_FREE end
    & EGRESS_DEPTH - egress_count - egress_reserved >= EGRESS_RESERVE
  ==>
  begin
    lookup(c, a);
  end;
end;

rule "egress sends a message"
  egress_count > 0
  & mesh_credits > 0
  & forall c: Core do !egress[0].mask[c] | inbox_count[c] < INBOX_DEPTH end
==>
var m: Message;
begin
  m := egress[0];
  for i: 0..EGRESS_DEPTH-2 do
    if i + 1 < egress_count then
      egress[i] := egress[i+1];
    end;
  end;
  undefine egress[egress_count - 1];
  egress_count := egress_count - 1;
  mesh_credits := mesh_credits - 1;
  mesh_credits_held := mesh_credits_held + 1;

  -- count the mask for the table
  if (m.kind = INV | m.kind = FWD_GETS | m.kind = FWD_GETX) & table[m.txn].phase = TP_OPEN then
    table[m.txn].count := table[m.txn].count + mask_count(m.mask);
    table[m.txn].unsent := table[m.txn].unsent - 1;
    assert table[m.txn].count > 0 "transaction with nothing owed";
  end;

  for c: Core do
    if m.mask[c] then
      inbox[c][inbox_count[c]] := m;
      undefine inbox[c][inbox_count[c]].mask;
      inbox_count[c] := inbox_count[c] + 1;
    end;
  end;
end;

rule "mesh returns an egress credit"
  mesh_credits_held > 0
==>
begin
  mesh_credits_held := mesh_credits_held - 1;
  mesh_credits := mesh_credits + 1;
end;

ruleset t: Txn do
  rule "mesh delivers an acknowledgment"
    acks_in_flight[t] > 0 & !ack_buffer_full
  ==>
  begin
    acks_in_flight[t] := acks_in_flight[t] - 1;
    ack_buffer_full := true;
    ack_buffer_txn := t;
  end;
end;

procedure unblock(t: Txn);
  var found: boolean;
begin
  found := false;
  for w: Way do
    if ways[w].state != DIR_I then
      if ways[w].tag = table[t].address & ways[w].busy then
        found := true;
        if table[t].kind = TX_RECALL then
          clear_way(w);
        else
          ways[w].busy := false;
        end;
      end;
    end;
  end;
  assert found "unblock finds no busy entry";
end;

procedure write_completion(t: Txn);
begin
  if table[t].has_completion then
    emit(table[t].completion, table[t].address, t, true, table[t].requester, single_mask(table[t].requester));
  end;
end;

procedure free_entry(t: Txn);
begin
  table[t].phase := TP_FREE;
  undefine table[t].kind;
  undefine table[t].address;
  undefine table[t].requester;
  undefine table[t].count;
  undefine table[t].unsent;
  undefine table[t].has_completion;
  undefine table[t].completion;
end;

-- An unblock goes ahead of every lookup, so the completion write and the
-- unblock are taken as one step here.
rule "table takes an acknowledgment"
  ack_buffer_full
==>
var t: Txn;
begin
  t := ack_buffer_txn;
  assert table[t].phase = TP_OPEN & table[t].count > 0 "acknowledgment for no open count";
  table[t].count := table[t].count - 1;
  ack_buffer_full := false;
  undefine ack_buffer_txn;

  -- complete at zero with every message sent
  if table[t].count = 0 & (table[t].unsent = 0 | FAULT = 2) then
    if FAULT = 1 then
      unblock(t);
      table[t].phase := TP_UNBLOCKED;
    else
      write_completion(t);
      unblock(t);
      free_entry(t);
    end;
  end;
end;

ruleset t: Txn do
  rule "late completion"
    table[t].phase = TP_UNBLOCKED
  ==>
  begin
    write_completion(t);
    free_entry(t);
  end;
end;

-- Properties

invariant "single owner"
  forall a: Address do
    forall c: Core do
      forall d: Core do
        c = d
        | !(cache[c][a].state = CS_E | cache[c][a].state = CS_M | cache[c][a].state = CS_O
            | cache[c][a].state = CS_OM_A)
        | !(cache[d][a].state = CS_E | cache[d][a].state = CS_M | cache[d][a].state = CS_O
            | cache[d][a].state = CS_OM_A)
      end
    end
  end;

invariant "single writer"
  forall a: Address do
    forall c: Core do
      forall d: Core do
        c = d
        | !(cache[c][a].state = CS_E | cache[c][a].state = CS_M)
        | cache[d][a].state = CS_I
        | cache[d][a].state = CS_IS_D
        | cache[d][a].state = CS_IM_AD
        | cache[d][a].state = CS_II_A
        | cache[d][a].state = CS_MI_A
      end
    end
  end;

invariant "readers hold the latest value"
  forall a: Address do
    forall c: Core do
      !(cache[c][a].state = CS_S | cache[c][a].state = CS_E | cache[c][a].state = CS_M
        | cache[c][a].state = CS_O | cache[c][a].state = CS_SM_AD | cache[c][a].state = CS_OM_A)
      | cache[c][a].value = CURRENT
    end
  end;

liveness "every request completes"
  egress_count = 0
  & !ack_buffer_full
  & forall t: Txn do table[t].phase = TP_FREE & acks_in_flight[t] = 0 end
  & forall c: Core do
      inbox_count[c] = 0
      & forall a: Address do
          !cache[c][a].request_sent
          & !data[c][a].present
          & (cache[c][a].state = CS_I | cache[c][a].state = CS_S | cache[c][a].state = CS_E
             | cache[c][a].state = CS_M | cache[c][a].state = CS_O)
        end
    end;

cover "egress full with credits withheld" egress_count + egress_reserved = EGRESS_DEPTH & mesh_credits = 0; -- three cores

cover "transaction table full" forall t: Txn do table[t].phase = TP_OPEN end; -- two addresses

cover "acknowledgment waits for the buffer" ack_buffer_full & exists t: Txn do acks_in_flight[t] > 0 end;
