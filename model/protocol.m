-- Lompoc-DAE message model: one partition, the access unit and the L2

const
  HARTS : 2;
  SLOTS : 2;
  STORE_ENTRIES : 2;
  WAIT_ENTRIES : 2;
  RECEIVE_DEPTH : 3;
  RECEIVE_HART_LIMIT : 2;
  BUS_CREDITS : 2;
  LINES : 2;
  PROGRAM_LENGTH : 8;
  ORDINAL_LIMIT : 5;
  CONFIG_READS : 2;
  DROP_LIMIT : 3;

  -- Program numbers, one per hart, chosen by the start state
  IDLE : 0;
  REVIEW_R2 : 1;
  READ_MODIFY_WRITE : 2;
  STORE_PAIR : 3;
  VALUE_PAIR : 4;
  PROGRAM_COUNT : 5;

  -- Pair run alone, in which the held memory path must not stop register ops
  STORE_REGISTER_OPS : 5;
  REVIEW_R2_STORES : 6;

  -- Run alone: every load-data slot taken ahead of a store whose data blocks the first load-use op
  SLOT_EXHAUSTION : 7;

  -- The pair that also sees a reset, configuration packets and a stray response
  EVENT_FIRST : READ_MODIFY_WRITE;
  EVENT_SECOND : VALUE_PAIR;

  -- Variants, switched by the Makefile
  RESERVE_AT_ARRIVAL : false;
  LONG_R2 : false;
  HOLD_STOPS_REGISTER_OPS : false;
  SLOT_RULE_BROKEN : false;

type
  Hart : 0..HARTS-1;
  Slot : 0..SLOTS-1;
  Entry : 0..STORE_ENTRIES-1;
  Line : 0..LINES-1;
  Pc : 0..PROGRAM_LENGTH;
  Ordinal : 0..ORDINAL_LIMIT;
  Program : 0..SLOT_EXHAUSTION;

  AccessKind : enum { A_END, A_LOAD, A_STORE, A_RECV, A_REGISTER };
  ExecKind : enum { E_END, E_USE, E_DATA, E_VALUE };
  SlotState : enum { SLOT_FREE, SLOT_PENDING, SLOT_FILLED };
  HoldState : enum { HOLD_FREE, HOLD_RESERVED, HOLD_FULL };
  RequestKind : enum { REQ_LOAD, REQ_STORE, REQ_ANSWER };

  AccessOp : record
    kind : AccessKind;
    line : Line;
  end;

  -- op on the partition's op bus
  Message : record
    kind : AccessKind;
    line : Line;
    slot : Slot;
    ordinal : Ordinal;
    value : Ordinal;
  end;

  StoreData : record
    index : Entry;
    data : Ordinal;
  end;

  LoadSlot : record
    state : SlotState;
    data : Ordinal;
    expected : Ordinal;
    known : boolean;
    ordinal : Ordinal;
  end;

  Partition : record
    program : Program;
    access_pc : Pc;
    exec_pc : Pc;
    loads_sent : Ordinal;
    stores_sent : Ordinal;
    receives_sent : Ordinal;
    data_issued : Ordinal;
    values_issued : Ordinal;
    last_store : array [Line] of Ordinal;
    line_known : array [Line] of boolean;
    slot : array [Slot] of LoadSlot;
    allocate : Slot;
    head : Slot;
    hold : HoldState;
    hold_value : Ordinal;
    credit : array [Entry] of Entry;
    credit_count : 0..STORE_ENTRIES;
    lane_data : array [Entry] of StoreData;
    lane_data_count : 0..STORE_ENTRIES;
    lane_value : array [0..1] of Ordinal;
    lane_value_count : 0..2;
    queued : 0..RECEIVE_HART_LIMIT;
    credit_pending : 0..RECEIVE_HART_LIMIT;
  end;

  ReceiveQueue : record
    entry : array [0..RECEIVE_HART_LIMIT-1] of Message;
    count : 0..RECEIVE_HART_LIMIT;
  end;

  BusRegisters : record
    entry : array [0..BUS_CREDITS-1] of StoreData;
    count : 0..BUS_CREDITS;
  end;

  Waiting : record
    hart : Hart;
    op : Message;
  end;

  Stage : record
    valid : boolean;
    hart : Hart;
    op : Message;
  end;

  StoreEntry : record
    valid : boolean;
    hart : Hart;
    line : Line;
    ordinal : Ordinal;
    present : boolean;
    data : Ordinal;
  end;

  Request : record
    kind : RequestKind;
    hart : Hart;
    line : Line;
    slot : Slot;
    ordinal : Ordinal;
    data : Ordinal;
  end;

  Response : record
    valid : boolean;
    data : Ordinal;
  end;

var
  part : array [Hart] of Partition;
  bus_credits : 0..BUS_CREDITS;

  receive : array [Hart] of ReceiveQueue;
  a1 : Stage;
  a2 : Stage;
  wait : array [0..WAIT_ENTRIES-1] of Waiting;
  wait_count : 0..WAIT_ENTRIES;
  store : array [Entry] of StoreEntry;
  bus : BusRegisters;
  request_valid : boolean;
  request : Request;
  outstanding : array [Hart] of array [Slot] of boolean;
  answer_waiting : boolean;
  dropped : 0..DROP_LIMIT;

  memory : array [Hart] of array [Line] of Ordinal;
  response : array [Hart] of array [Slot] of Response;
  l2_last_store : array [Hart] of Ordinal;
  l2_line_store : array [Hart] of array [Line] of Ordinal;
  l2_last_load : array [Hart] of Ordinal;
  reads_sent : 0..CONFIG_READS;
  reads_dropped : 0..CONFIG_READS;
  answers_seen : 0..CONFIG_READS;
  write_sent : boolean;
  stray_sent : boolean;
  reset_done : boolean;
  events : boolean;

-- Programs
--
-- Each hart's lines are its own, because the L2 gives no order between harts and a
-- cross-hart data check would have nothing to hold to.

function AccessOpOf(program : Program; pc : Pc) : AccessOp;
var op : AccessOp;
begin
  op.kind := A_END;
  op.line := 0;
  switch program
  case REVIEW_R2:
    if LONG_R2 then
      -- three more stores between L and R1 fill the hart's share of the receive queue
      switch pc
      case 0: op.kind := A_STORE; op.line := 0;
      case 1: op.kind := A_LOAD; op.line := 0;
      case 2, 3, 4: op.kind := A_STORE; op.line := 1;
      case 5, 6: op.kind := A_RECV;
      endswitch;
    else
      switch pc
      case 0: op.kind := A_STORE; op.line := 0;
      case 1: op.kind := A_LOAD; op.line := 0;
      case 2, 3: op.kind := A_RECV;
      endswitch;
    endif;
  case READ_MODIFY_WRITE:
    switch pc
    case 0: op.kind := A_LOAD; op.line := 0;
    case 1: op.kind := A_STORE; op.line := 0;
    case 2: op.kind := A_LOAD; op.line := 0;
    endswitch;
  case STORE_PAIR:
    switch pc
    case 0: op.kind := A_STORE; op.line := 0;
    case 1: op.kind := A_STORE; op.line := 1;
    case 2: op.kind := A_LOAD; op.line := 1;
    endswitch;
  case VALUE_PAIR:
    switch pc
    case 0: op.kind := A_RECV;
    case 1: op.kind := A_LOAD; op.line := 1;
    case 2: op.kind := A_RECV;
    endswitch;
  case STORE_REGISTER_OPS:
    switch pc
    case 0, 1: op.kind := A_STORE; op.line := 0;
    case 2, 3: op.kind := A_REGISTER;
    endswitch;
  case REVIEW_R2_STORES:
    switch pc
    case 0: op.kind := A_STORE; op.line := 0;
    case 1: op.kind := A_STORE; op.line := 1;
    case 2: op.kind := A_LOAD; op.line := 1;
    case 3: op.kind := A_REGISTER;
    case 4, 5: op.kind := A_RECV;
    endswitch;
  case SLOT_EXHAUSTION:
    -- The slot rule puts the load-use op of load n ahead of load n+SLOTS, so the third
    -- load stands behind the store and its data op. Broken, the third load waits for a
    -- slot at the head of the access strand with the store behind it.
    if SLOT_RULE_BROKEN then
      switch pc
      case 0: op.kind := A_LOAD; op.line := 0;
      case 1: op.kind := A_LOAD; op.line := 1;
      case 2: op.kind := A_LOAD; op.line := 0;
      case 3: op.kind := A_STORE; op.line := 0;
      endswitch;
    else
      switch pc
      case 0: op.kind := A_LOAD; op.line := 0;
      case 1: op.kind := A_LOAD; op.line := 1;
      case 2: op.kind := A_STORE; op.line := 0;
      case 3: op.kind := A_LOAD; op.line := 0;
      endswitch;
    endif;
  endswitch;
  return op;
end;

function AccessKindOf(h : Hart) : AccessKind;
var op : AccessOp;
begin
  op := AccessOpOf(part[h].program, part[h].access_pc);
  return op.kind;
end;

function ExecOpOf(program : Program; pc : Pc) : ExecKind;
begin
  switch program
  case REVIEW_R2:
    if LONG_R2 then
      switch pc
      case 0, 1: return E_VALUE;
      case 2, 3, 4, 5: return E_DATA;
      endswitch;
    else
      switch pc
      case 0, 1: return E_VALUE;
      case 2: return E_DATA;
      endswitch;
    endif;
  case READ_MODIFY_WRITE:
    switch pc
    case 0: return E_USE;
    case 1: return E_DATA;
    case 2: return E_USE;
    endswitch;
  case STORE_PAIR:
    switch pc
    case 0, 1: return E_DATA;
    case 2: return E_USE;
    endswitch;
  case VALUE_PAIR:
    switch pc
    case 0: return E_VALUE;
    case 1: return E_USE;
    case 2: return E_VALUE;
    endswitch;
  case STORE_REGISTER_OPS:
    switch pc
    case 0, 1: return E_DATA;
    endswitch;
  case REVIEW_R2_STORES:
    switch pc
    case 0, 1: return E_VALUE;
    case 2, 3: return E_DATA;
    case 4: return E_USE;
    endswitch;
  case SLOT_EXHAUSTION:
    switch pc
    case 0: return E_DATA;
    case 1, 2, 3: return E_USE;
    endswitch;
  endswitch;
  return E_END;
end;

-- Helpers

function OlderWaiting(h : Hart) : boolean;
begin
  return exists i : 0..WAIT_ENTRIES-1 do i < wait_count & wait[i].hart = h endexists;
end;

function StoreMatch(h : Hart; l : Line) : boolean;
begin
  return exists e : Entry do store[e].valid & store[e].hart = h & store[e].line = l endexists;
end;

function FreeEntryExists() : boolean;
begin
  return exists e : Entry do !store[e].valid endexists;
end;

function LowestFreeEntry() : Entry;
begin
  for e : Entry do
    if !store[e].valid then
      return e;
    endif;
  endfor;
  error "no free store-buffer entry";
end;

function OldestOfHart(e : Entry) : boolean;
begin
  return !exists other : Entry do
    store[other].valid & store[other].hart = store[e].hart & store[other].ordinal < store[e].ordinal
  endexists;
end;

function TokensFor(e : Entry) : 0..8;
var count : 0..8;
begin
  count := 0;
  for h : Hart do
    for i : Entry do
      if i < part[h].credit_count & part[h].credit[i] = e then count := count + 1; endif;
      if i < part[h].lane_data_count & part[h].lane_data[i].index = e then count := count + 1; endif;
    endfor;
  endfor;
  for i : 0..BUS_CREDITS-1 do
    if i < bus.count & bus.entry[i].index = e then count := count + 1; endif;
  endfor;
  return count;
end;

procedure CountDrop();
begin
  if dropped < DROP_LIMIT then dropped := dropped + 1; endif;
end;

procedure TakeEntry(h : Hart; op : Message);
var e : Entry;
begin
  e := LowestFreeEntry();
  store[e].valid := true;
  store[e].hart := h;
  store[e].line := op.line;
  store[e].ordinal := op.ordinal;
  store[e].present := false;
  if part[h].credit_count = STORE_ENTRIES then
    error "store-data credit arrives at a full credit list";
  endif;
  part[h].credit[part[h].credit_count] := e;
  part[h].credit_count := part[h].credit_count + 1;
end;

procedure IssueLoad(h : Hart; op : Message);
begin
  if outstanding[h][op.slot] then
    error "load tag already outstanding";
  endif;
  outstanding[h][op.slot] := true;
  request_valid := true;
  request.kind := REQ_LOAD;
  request.hart := h;
  request.line := op.line;
  request.slot := op.slot;
  request.ordinal := op.ordinal;
  undefine request.data;
end;

procedure PushWait(h : Hart; op : Message);
begin
  wait[wait_count].hart := h;
  wait[wait_count].op := op;
  wait_count := wait_count + 1;
end;

procedure RemoveWait(i : 0..WAIT_ENTRIES-1);
begin
  for j : 0..WAIT_ENTRIES-2 do
    if j >= i & j + 1 < wait_count then
      wait[j] := wait[j + 1];
    endif;
  endfor;
  wait_count := wait_count - 1;
  undefine wait[wait_count];
end;

procedure ClearPartition(h : Hart; program : Program);
begin
  undefine part[h];
  part[h].program := program;
  part[h].access_pc := 0;
  part[h].exec_pc := 0;
  part[h].loads_sent := 0;
  part[h].stores_sent := 0;
  part[h].receives_sent := 0;
  part[h].data_issued := 0;
  part[h].values_issued := 0;
  for l : Line do
    part[h].last_store[l] := 0;
    part[h].line_known[l] := true;
  endfor;
  for s : Slot do
    part[h].slot[s].state := SLOT_FREE;
  endfor;
  part[h].allocate := 0;
  part[h].head := 0;
  part[h].hold := HOLD_FREE;
  part[h].credit_count := 0;
  part[h].lane_data_count := 0;
  part[h].lane_value_count := 0;
  part[h].queued := 0;
  part[h].credit_pending := 0;
end;

-- Block and L2 port reset together, as the reset contract requires. L2 contents survive.
procedure ResetBlock();
begin
  for h : Hart do
    ClearPartition(h, part[h].program);
    undefine receive[h];
    receive[h].count := 0;
    l2_last_store[h] := 0;
    l2_last_load[h] := 0;
    for l : Line do
      l2_line_store[h][l] := 0;
    endfor;
    for s : Slot do
      outstanding[h][s] := false;
      undefine response[h][s];
      response[h][s].valid := false;
    endfor;
  endfor;
  bus_credits := BUS_CREDITS;
  undefine bus;
  bus.count := 0;
  undefine a1;
  a1.valid := false;
  undefine a2;
  a2.valid := false;
  undefine wait;
  wait_count := 0;
  for e : Entry do
    undefine store[e];
    store[e].valid := false;
  endfor;
  request_valid := false;
  undefine request;
  answer_waiting := false;
  dropped := 0;
  reads_sent := 0;
  reads_dropped := 0;
  answers_seen := 0;
  write_sent := false;
  stray_sent := false;
end;

function AllDone() : boolean;
begin
  return forall h : Hart do
      AccessKindOf(h) = A_END
      & ExecOpOf(part[h].program, part[h].exec_pc) = E_END
      & part[h].queued = 0
      & part[h].lane_data_count = 0
      & part[h].lane_value_count = 0
      & (forall s : Slot do !response[h][s].valid & !outstanding[h][s] endforall)
    endforall
    & bus.count = 0 & !a1.valid & !a2.valid
    & wait_count = 0 & !request_valid & !answer_waiting
    & (forall e : Entry do !store[e].valid endforall);
end;

-- Start: one program per hart

ruleset first : 0..PROGRAM_COUNT-1; second : 0..PROGRAM_COUNT-1 do
  startstate "programs"
    for h : Hart do
      for l : Line do
        memory[h][l] := 0;
      endfor;
    endfor;
    reset_done := false;
    events := false;
    if first <= second then
      part[0].program := first;
      part[1].program := second;
    else
      -- mirrored pairs add nothing, so they collapse onto the idle pair
      part[0].program := IDLE;
      part[1].program := IDLE;
    endif;
    ResetBlock();
  end;
end;

startstate "held memory path"
  for h : Hart do
    for l : Line do
      memory[h][l] := 0;
    endfor;
  endfor;
  reset_done := false;
  events := false;
  part[0].program := STORE_REGISTER_OPS;
  part[1].program := REVIEW_R2_STORES;
  ResetBlock();
end;

startstate "slot exhaustion"
  for h : Hart do
    for l : Line do
      memory[h][l] := 0;
    endfor;
  endfor;
  reset_done := false;
  events := false;
  part[0].program := SLOT_EXHAUSTION;
  part[1].program := READ_MODIFY_WRITE;
  ResetBlock();
end;

startstate "programs with events"
  for h : Hart do
    for l : Line do
      memory[h][l] := 0;
    endfor;
  endfor;
  reset_done := false;
  events := true;
  part[0].program := EVENT_FIRST;
  part[1].program := EVENT_SECOND;
  ResetBlock();
end;

-- Partition

ruleset h : Hart do

  rule "send access op"
    AccessKindOf(h) != A_END
    & part[h].queued < RECEIVE_HART_LIMIT
    & part[0].queued + part[1].queued < RECEIVE_DEPTH
    & (AccessKindOf(h) != A_LOAD
       | part[h].slot[part[h].allocate].state = SLOT_FREE)
    & (AccessKindOf(h) != A_RECV | part[h].hold = HOLD_FULL)
  ==>
  var op : AccessOp;
      message : Message;
  begin
    op := AccessOpOf(part[h].program, part[h].access_pc);
    undefine message;
    message.kind := op.kind;
    message.line := op.line;
    message.slot := 0;
    switch op.kind
    case A_LOAD:
      part[h].loads_sent := part[h].loads_sent + 1;
      message.slot := part[h].allocate;
      message.ordinal := part[h].loads_sent;
      alias slot : part[h].slot[part[h].allocate] do
        slot.state := SLOT_PENDING;
        slot.expected := part[h].last_store[op.line];
        slot.known := part[h].line_known[op.line];
        slot.ordinal := part[h].loads_sent;
      endalias;
      part[h].allocate := (part[h].allocate + 1) % SLOTS;
    case A_STORE:
      part[h].stores_sent := part[h].stores_sent + 1;
      message.ordinal := part[h].stores_sent;
      part[h].last_store[op.line] := part[h].stores_sent;
      part[h].line_known[op.line] := true;
    case A_RECV:
      part[h].receives_sent := part[h].receives_sent + 1;
      message.ordinal := part[h].receives_sent;
      message.value := part[h].hold_value;
      part[h].hold := HOLD_FREE;
      undefine part[h].hold_value;
    endswitch;
    part[h].queued := part[h].queued + 1;
    if receive[h].count = RECEIVE_HART_LIMIT then
      error "access op arrives at a full receive queue";
    endif;
    receive[h].entry[receive[h].count] := message;
    receive[h].count := receive[h].count + 1;
    part[h].access_pc := part[h].access_pc + 1;
  end;

  rule "issue load-use op"
    ExecOpOf(part[h].program, part[h].exec_pc) = E_USE
    & part[h].slot[part[h].head].state = SLOT_FILLED
  ==>
  begin
    undefine part[h].slot[part[h].head];
    part[h].slot[part[h].head].state := SLOT_FREE;
    part[h].head := (part[h].head + 1) % SLOTS;
    part[h].exec_pc := part[h].exec_pc + 1;
  end;

  rule "issue store-data op"
    ExecOpOf(part[h].program, part[h].exec_pc) = E_DATA
    & part[h].credit_count > 0
  ==>
  begin
    part[h].data_issued := part[h].data_issued + 1;
    part[h].lane_data[part[h].lane_data_count].index := part[h].credit[0];
    part[h].lane_data[part[h].lane_data_count].data := part[h].data_issued;
    part[h].lane_data_count := part[h].lane_data_count + 1;
    for i : 0..STORE_ENTRIES-2 do
      if i + 1 < part[h].credit_count then
        part[h].credit[i] := part[h].credit[i + 1];
      endif;
    endfor;
    part[h].credit_count := part[h].credit_count - 1;
    undefine part[h].credit[part[h].credit_count];
    part[h].exec_pc := part[h].exec_pc + 1;
  end;

  rule "issue value op"
    ExecOpOf(part[h].program, part[h].exec_pc) = E_VALUE
    & (RESERVE_AT_ARRIVAL -> part[h].hold != HOLD_FULL)
    & (!RESERVE_AT_ARRIVAL -> part[h].hold = HOLD_FREE)
  ==>
  begin
    if !RESERVE_AT_ARRIVAL then
      part[h].hold := HOLD_RESERVED;
    endif;
    part[h].values_issued := part[h].values_issued + 1;
    part[h].lane_value[part[h].lane_value_count] := part[h].values_issued;
    part[h].lane_value_count := part[h].lane_value_count + 1;
    part[h].exec_pc := part[h].exec_pc + 1;
  end;

  rule "lanes return value"
    part[h].lane_value_count > 0
  ==>
  begin
    if RESERVE_AT_ARRIVAL then
      if part[h].hold = HOLD_FULL then
        error "value arrives at a full holding register";
      endif;
    elsif part[h].hold != HOLD_RESERVED then
      error "value arrives at a holding register that is not reserved";
    endif;
    part[h].hold := HOLD_FULL;
    part[h].hold_value := part[h].lane_value[0];
    if part[h].lane_value_count > 1 then
      part[h].lane_value[0] := part[h].lane_value[1];
    endif;
    part[h].lane_value_count := part[h].lane_value_count - 1;
    undefine part[h].lane_value[part[h].lane_value_count];
  end;

  rule "lanes return store data"
    part[h].lane_data_count > 0 & bus_credits > 0
  ==>
  begin
    bus_credits := bus_credits - 1;
    if bus.count = BUS_CREDITS then
      error "store data arrives at full receive registers";
    endif;
    bus.entry[bus.count] := part[h].lane_data[0];
    bus.count := bus.count + 1;
    for i : 0..STORE_ENTRIES-2 do
      if i + 1 < part[h].lane_data_count then
        part[h].lane_data[i] := part[h].lane_data[i + 1];
      endif;
    endfor;
    part[h].lane_data_count := part[h].lane_data_count - 1;
    undefine part[h].lane_data[part[h].lane_data_count];
  end;

end;

-- Access unit

procedure PopReceive(h : Hart; var message : Message);
begin
  message := receive[h].entry[0];
  if receive[h].count > 1 then
    receive[h].entry[0] := receive[h].entry[1];
  endif;
  receive[h].count := receive[h].count - 1;
  undefine receive[h].entry[receive[h].count];
  part[h].credit_pending := part[h].credit_pending + 1;
end;

function HeadKind(h : Hart) : AccessKind;
begin
  if receive[h].count = 0 then
    return A_END;
  endif;
  return receive[h].entry[0].kind;
end;

function A2CanMove() : boolean;
begin
  if !a2.valid then
    return true;
  endif;
  if OlderWaiting(a2.hart)
     | (a2.op.kind = A_LOAD & StoreMatch(a2.hart, a2.op.line))
     | (a2.op.kind = A_STORE & !FreeEntryExists()) then
    return wait_count < WAIT_ENTRIES;
  endif;
  return a2.op.kind = A_STORE | !request_valid;
end;

ruleset h : Hart do

  -- A hart with an op in the wait buffer offers no memory op, but ops already in A1 and A2 go on.
  rule "select memory op"
    !a1.valid & (HeadKind(h) = A_LOAD | HeadKind(h) = A_STORE) & !OlderWaiting(h)
  ==>
  begin
    a1.valid := true;
    a1.hart := h;
    PopReceive(h, a1.op);
  end;

  rule "select register op"
    (HeadKind(h) = A_RECV | HeadKind(h) = A_REGISTER)
    & (HOLD_STOPS_REGISTER_OPS -> A2CanMove())
  ==>
  var message : Message;
  begin
    PopReceive(h, message);
    if message.kind = A_RECV & message.value != message.ordinal then
      error "receive takes the wrong value";
    endif;
  end;

  rule "return op credit"
    part[h].credit_pending > 0
  ==>
  begin
    part[h].credit_pending := part[h].credit_pending - 1;
    part[h].queued := part[h].queued - 1;
  end;

end;

rule "A1 to A2"
  a1.valid & !a2.valid
==>
begin
  a2 := a1;
  undefine a1;
  a1.valid := false;
end;

rule "write store data"
  bus.count > 0
==>
var data : StoreData;
begin
  data := bus.entry[0];
  if bus.count > 1 then
    bus.entry[0] := bus.entry[1];
  endif;
  bus.count := bus.count - 1;
  undefine bus.entry[bus.count];
  if !store[data.index].valid | store[data.index].present then
    error "store data for an entry that does not expect it";
  endif;
  store[data.index].present := true;
  store[data.index].data := data.data;
  if bus_credits = BUS_CREDITS then
    error "store-bus credit arrives at a partition with every credit";
  endif;
  bus_credits := bus_credits + 1;
end;

rule "A2 load issues"
  a2.valid & a2.op.kind = A_LOAD
  & !StoreMatch(a2.hart, a2.op.line) & !OlderWaiting(a2.hart) & !request_valid
==>
begin
  IssueLoad(a2.hart, a2.op);
  undefine a2;
  a2.valid := false;
end;

rule "A2 store takes entry"
  a2.valid & a2.op.kind = A_STORE
  & FreeEntryExists() & !OlderWaiting(a2.hart)
==>
begin
  TakeEntry(a2.hart, a2.op);
  undefine a2;
  a2.valid := false;
end;

rule "A2 op waits"
  a2.valid & wait_count < WAIT_ENTRIES
  & (OlderWaiting(a2.hart)
     | (a2.op.kind = A_LOAD & StoreMatch(a2.hart, a2.op.line))
     | (a2.op.kind = A_STORE & !FreeEntryExists()))
==>
begin
  PushWait(a2.hart, a2.op);
  undefine a2;
  a2.valid := false;
end;

ruleset i : 0..WAIT_ENTRIES-1 do

  rule "waiting load leaves"
    i < wait_count & wait[i].op.kind = A_LOAD
    & !(exists j : 0..WAIT_ENTRIES-1 do j < i & wait[j].hart = wait[i].hart endexists)
    & !StoreMatch(wait[i].hart, wait[i].op.line) & !request_valid
  ==>
  begin
    IssueLoad(wait[i].hart, wait[i].op);
    RemoveWait(i);
  end;

  rule "waiting store leaves"
    i < wait_count & wait[i].op.kind = A_STORE
    & !(exists j : 0..WAIT_ENTRIES-1 do j < i & wait[j].hart = wait[i].hart endexists)
    & FreeEntryExists()
  ==>
  begin
    TakeEntry(wait[i].hart, wait[i].op);
    RemoveWait(i);
  end;

end;

ruleset e : Entry do
  rule "store drains"
    store[e].valid & store[e].present & OldestOfHart(e) & !request_valid
  ==>
  begin
    request_valid := true;
    request.kind := REQ_STORE;
    request.hart := store[e].hart;
    request.line := store[e].line;
    undefine request.slot;
    request.ordinal := store[e].ordinal;
    request.data := store[e].data;
    undefine store[e];
    store[e].valid := false;
  end;
end;

rule "configuration answer leaves"
  answer_waiting & !request_valid
==>
begin
  request_valid := true;
  request.kind := REQ_ANSWER;
  undefine request.hart;
  undefine request.line;
  undefine request.slot;
  undefine request.ordinal;
  undefine request.data;
  answer_waiting := false;
end;

-- L2

rule "L2 accepts request"
  request_valid
==>
begin
  alias r : request do
    switch r.kind
    case REQ_LOAD:
      alias slot : part[r.hart].slot[r.slot] do
        if r.ordinal != l2_last_load[r.hart] + 1 then
          error "loads of a hart reach the L2 out of order";
        endif;
        if slot.known & l2_line_store[r.hart][r.line] < slot.expected then
          error "load reaches the L2 ahead of an older store to its line";
        endif;
      endalias;
      l2_last_load[r.hart] := r.ordinal;
      if response[r.hart][r.slot].valid then
        error "second request on one tag";
      endif;
      response[r.hart][r.slot].valid := true;
      response[r.hart][r.slot].data := memory[r.hart][r.line];
    case REQ_STORE:
      if r.ordinal != l2_last_store[r.hart] + 1 then
        error "stores of a hart reach the L2 out of order";
      endif;
      if r.data != r.ordinal then
        error "store carries another store's data";
      endif;
      l2_last_store[r.hart] := r.ordinal;
      l2_line_store[r.hart][r.line] := r.ordinal;
      memory[r.hart][r.line] := r.data;
    case REQ_ANSWER:
      answers_seen := answers_seen + 1;
    endswitch;
  endalias;
  request_valid := false;
  undefine request;
end;

ruleset h : Hart; s : Slot do

  rule "L2 returns load data"
    response[h][s].valid
  ==>
  begin
    if !outstanding[h][s] then
      CountDrop();
    else
      outstanding[h][s] := false;
      alias slot : part[h].slot[s] do
        if slot.state != SLOT_PENDING then
          error "load data for a slot that does not expect it";
        endif;
        if slot.known & response[h][s].data != slot.expected then
          error "load returns data other than the last older store";
        endif;
        slot.state := SLOT_FILLED;
        slot.data := response[h][s].data;
      endalias;
    endif;
    undefine response[h][s];
    response[h][s].valid := false;
  end;

  -- A response naming no outstanding load, as after a reset
  rule "L2 sends stray response"
    events & !stray_sent & !outstanding[h][s] & !response[h][s].valid
  ==>
  begin
    stray_sent := true;
    CountDrop();
  end;

end;

rule "L2 sends configuration read"
  events & reads_sent < CONFIG_READS
==>
begin
  reads_sent := reads_sent + 1;
  if answer_waiting then
    reads_dropped := reads_dropped + 1;
    CountDrop();
  else
    answer_waiting := true;
  endif;
end;

rule "L2 sends configuration write"
  events & !write_sent
==>
begin
  write_sent := true;
  dropped := 0;
end;

rule "reset"
  events & !reset_done
==>
begin
  reset_done := true;
  ResetBlock();
  for h : Hart do
    for l : Line do
      part[h].line_known[l] := false;
    endfor;
  endfor;
end;

rule "finished"
  AllDone()
==>
begin
end;

-- Invariants

invariant "op credits are conserved"
  (forall h : Hart do part[h].queued = receive[h].count + part[h].credit_pending endforall)
  & part[0].queued + part[1].queued <= RECEIVE_DEPTH;

invariant "store-bus credits are conserved"
  bus_credits + bus.count = BUS_CREDITS;

invariant "every entry awaiting data has one store-data credit"
  forall e : Entry do
    (store[e].valid & !store[e].present) -> TokensFor(e) = 1
  endforall;

invariant "no credit names a free or filled entry"
  forall e : Entry do
    (!store[e].valid | store[e].present) -> TokensFor(e) = 0
  endforall;

invariant "an outstanding tag has a pending slot"
  forall h : Hart do forall s : Slot do
    outstanding[h][s] -> part[h].slot[s].state = SLOT_PENDING
  endforall endforall;

invariant "an L2 response has an outstanding tag"
  forall h : Hart do forall s : Slot do
    response[h][s].valid -> outstanding[h][s]
  endforall endforall;

invariant "at most one value of a hart in flight"
  RESERVE_AT_ARRIVAL | forall h : Hart do
    part[h].lane_value_count + (part[h].hold = HOLD_FULL ? 1 : 0) <= 1
    & ((part[h].hold = HOLD_RESERVED) = (part[h].lane_value_count = 1))
  endforall;

invariant "finished state is complete"
  AllDone() ->
    (forall h : Hart do forall l : Line do
       part[h].line_known[l] -> memory[h][l] = part[h].last_store[l]
     endforall endforall)
    & answers_seen + reads_dropped = reads_sent;
