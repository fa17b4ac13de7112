-- Lompoc-DAE access pipeline, one rule firing per clock cycle

const
  HARTS : 2;
  RECEIVE_DEPTH : 3;
  RECEIVE_HART_LIMIT : 2;
  WAIT_ENTRIES : 2;
  STORE_ENTRIES : 3;
  DATA_REGISTERS : 2;
  REGISTERS : 2;
  VALUES : 4;
  LINES : 2;
  PROGRAM_LENGTH : 4;
  ORDINAL_LIMIT : 4;

  -- Drain thresholds, scaled with the store buffer (24 entries, more than 20, 16 cycles)
  URGENT_FILL : 2;
  AGE_LIMIT : 3;

  -- Starvation bounds that the model proves
  HEAD_WAIT_BOUND : 3;
  DRAIN_WAIT_BOUND : 4;
  WAIT_CAP : 7;

  -- Configuration writes go to the one register that no program writes
  CONFIG_REGISTER : 1;
  CONFIG_VALUE : 2;

  -- Both harts share one partition. Hart 0 sends whenever it may and hart 1 whenever the
  -- model chooses. Both orders of each program pair are run, so either hart can be the late one.
  POST_STREAM : 0;
  RECEIVE_CHAIN : 1;
  READ_MODIFY_WRITE : 2;
  PROGRAM_COUNT : 3;

  -- The pair that also sees configuration packets
  EVENT_FIRST : POST_STREAM;
  EVENT_SECOND : RECEIVE_CHAIN;

type
  Hart : 0..HARTS-1;
  Entry : 0..STORE_ENTRIES-1;
  Register : 0..REGISTERS-1;
  Value : 0..VALUES-1;
  Line : 0..LINES-1;
  Pc : 0..PROGRAM_LENGTH;
  Ordinal : 0..ORDINAL_LIMIT;
  Program : 0..PROGRAM_COUNT-1;
  WaitIndex : 0..WAIT_ENTRIES-1;

  Kind : enum { K_END, K_LOAD, K_LOAD_POST, K_STORE, K_STORE_POST, K_ALU, K_RECV };

  Op : record
    kind : Kind;
    rs : Register;
    rd : Register;
    imm : Value;
  end;

  -- op in the receive queue or the pipe, with its checked expectations
  Flight : record
    hart : Hart;
    op : Op;
    ordinal : Ordinal;
    operand : Value;
    expected_operand : Value;
    line : Line;
    expected_line : Line;
    expected_data : Ordinal;
  end;

  Stage : record
    valid : boolean;
    flight : Flight;
  end;

  Waiting : record
    flight : Flight;
    match : array [Entry] of boolean;
  end;

  StoreEntry : record
    valid : boolean;
    hart : Hart;
    line : Line;
    ordinal : Ordinal;
    present : boolean;
    age : 0..AGE_LIMIT;
    wait : 0..WAIT_CAP;
  end;

  RequestKind : enum { REQ_LOAD, REQ_STORE, REQ_ANSWER };

  Request : record
    kind : RequestKind;
    hart : Hart;
    line : Line;
    ordinal : Ordinal;
    expected_data : Ordinal;
  end;

  HartState : record
    program : Program;
    pc : Pc;
    queued : 0..RECEIVE_HART_LIMIT;
    credit_pending : 0..RECEIVE_HART_LIMIT;
    data_pending : array [Entry] of Entry;
    data_pending_count : 0..STORE_ENTRIES;
    shadow : array [Register] of Value;
    last_store : array [Line] of Ordinal;
    stores_selected : Ordinal;
    loads_selected : Ordinal;
  end;

  ReceiveQueue : record
    entry : array [0..RECEIVE_HART_LIMIT-1] of Op;
    count : 0..RECEIVE_HART_LIMIT;
  end;

  DataRegisters : record
    entry : array [0..DATA_REGISTERS-1] of Entry;
    count : 0..DATA_REGISTERS;
  end;

var
  part : array [Hart] of HartState;
  receive : array [Hart] of ReceiveQueue;
  credit_pointer : Hart;
  head_wait : array [Hart] of 0..WAIT_CAP;
  port_losses : array [Hart] of 0..2;

  m_pointer : Hart;
  w_pointer : Hart;
  turn : boolean;
  hold_q : boolean;
  m_first : boolean;

  regfile : array [Hart] of array [Register] of Value;

  a1_m : Stage;
  a1_w : Stage;
  a2 : Stage;

  wait : array [WaitIndex] of Waiting;
  wait_count : 0..WAIT_ENTRIES;
  store : array [Entry] of StoreEntry;
  data_registers : DataRegisters;
  drain_valid : boolean;
  drain_entry : Entry;

  request_valid : boolean;
  request : Request;

  config_write_pending : boolean;
  config_write_done : boolean;
  answer_pending : boolean;
  config_read_done : boolean;
  events : boolean;

  memory : array [Hart] of array [Line] of Ordinal;
  l2_last_store : array [Hart] of Ordinal;
  l2_last_load : array [Hart] of Ordinal;

-- Programs

function OpOf(program : Program; pc : Pc) : Op;
var op : Op;
begin
  undefine op;
  op.kind := K_END;
  op.rs := 0;
  op.rd := 0;
  op.imm := 0;
  switch program
  case POST_STREAM:
    switch pc
    case 0, 1: op.kind := K_LOAD_POST; op.imm := 1;
    case 2: op.kind := K_STORE; op.imm := 1;
    case 3: op.kind := K_LOAD; op.rs := 1;
    endswitch;
  case RECEIVE_CHAIN:
    switch pc
    case 0: op.kind := K_RECV; op.imm := 3;
    case 1: op.kind := K_ALU; op.imm := 2;
    case 2: op.kind := K_STORE;
    case 3: op.kind := K_LOAD_POST; op.imm := 1;
    endswitch;
  case READ_MODIFY_WRITE:
    switch pc
    case 0: op.kind := K_LOAD;
    case 1: op.kind := K_STORE_POST; op.imm := 1;
    case 2: op.kind := K_STORE; op.imm := 1;
    case 3: op.kind := K_LOAD; op.imm := 3;
    endswitch;
  endswitch;
  return op;
end;

function KindOf(program : Program; pc : Pc) : Kind;
var op : Op;
begin
  op := OpOf(program, pc);
  return op.kind;
end;

function IsMemory(k : Kind) : boolean;
begin
  return k = K_LOAD | k = K_LOAD_POST | k = K_STORE | k = K_STORE_POST;
end;

function IsPost(k : Kind) : boolean;
begin
  return k = K_LOAD_POST | k = K_STORE_POST;
end;

function IsLoad(k : Kind) : boolean;
begin
  return k = K_LOAD | k = K_LOAD_POST;
end;

function WritesW(k : Kind) : boolean;
begin
  return k = K_ALU | k = K_RECV;
end;

function Writer(k : Kind) : boolean;
begin
  return WritesW(k) | IsPost(k);
end;

function LineOf(k : Kind; operand : Value; imm : Value) : Line;
begin
  if IsPost(k) then
    return operand % LINES;
  endif;
  return ((operand + imm) % VALUES) % LINES;
end;

function OlderWaiting(h : Hart) : boolean;
begin
  return exists i : WaitIndex do i < wait_count & wait[i].flight.hart = h endexists;
end;

function OldestWaitingOfHart(i : WaitIndex) : boolean;
begin
  return !exists j : WaitIndex do j < i & wait[j].flight.hart = wait[i].flight.hart endexists;
end;

function StoreCount() : 0..STORE_ENTRIES;
var count : 0..STORE_ENTRIES;
begin
  count := 0;
  for e : Entry do
    if store[e].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function OldestOfHart(e : Entry) : boolean;
begin
  return !exists other : Entry do
    store[other].valid & store[other].hart = store[e].hart & store[other].ordinal < store[e].ordinal
  endexists;
end;

function Drainable(e : Entry) : boolean;
begin
  return store[e].valid & store[e].present & OldestOfHart(e);
end;

function LoadWaitsOn(e : Entry) : boolean;
begin
  return exists i : WaitIndex do i < wait_count & IsLoad(wait[i].flight.op.kind) & wait[i].match[e] endexists;
end;

function Urgent(e : Entry) : boolean;
begin
  return LoadWaitsOn(e) | StoreCount() > URGENT_FILL | store[e].age = AGE_LIMIT;
end;

function TokensFor(e : Entry) : 0..8;
var count : 0..8;
begin
  count := 0;
  for h : Hart do
    for i : Entry do
      if i < part[h].data_pending_count & part[h].data_pending[i] = e then count := count + 1; endif;
    endfor;
  endfor;
  for i : 0..DATA_REGISTERS-1 do
    if i < data_registers.count & data_registers.entry[i] = e then count := count + 1; endif;
  endfor;
  return count;
end;

function Done() : boolean;
begin
  return (forall h : Hart do
      KindOf(part[h].program, part[h].pc) = K_END & receive[h].count = 0
      & part[h].data_pending_count = 0 & part[h].queued = 0
    endforall)
    & data_registers.count = 0
    & !a1_m.valid & !a1_w.valid & !a2.valid & wait_count = 0 & !drain_valid
    & !request_valid & !answer_pending & !config_write_pending
    & (forall e : Entry do !store[e].valid endforall);
end;

-- Actions

procedure SendRequest(flight : Flight; kind : RequestKind);
begin
  if request_valid then
    error "request register loaded twice in one cycle";
  endif;
  request_valid := true;
  request.kind := kind;
  request.hart := flight.hart;
  request.line := flight.line;
  request.ordinal := flight.ordinal;
  if kind = REQ_LOAD then
    request.expected_data := flight.expected_data;
  else
    undefine request.expected_data;
  endif;
end;

procedure TakeEntry(flight : Flight; e : Entry);
begin
  if store[e].valid then
    error "store takes an entry that has an owner";
  endif;
  store[e].valid := true;
  store[e].hart := flight.hart;
  store[e].line := flight.line;
  store[e].ordinal := flight.ordinal;
  store[e].present := false;
  store[e].age := 0;
  store[e].wait := 0;
  alias p : part[flight.hart] do
    p.data_pending[p.data_pending_count] := e;
    p.data_pending_count := p.data_pending_count + 1;
  endalias;
end;

procedure PushWait(flight : Flight);
begin
  if wait_count = WAIT_ENTRIES then
    error "wait buffer overflows";
  endif;
  undefine wait[wait_count];
  wait[wait_count].flight := flight;
  for e : Entry do
    wait[wait_count].match[e] := IsLoad(flight.op.kind) & store[e].valid
      & store[e].hart = flight.hart & store[e].line = flight.line;
  endfor;
  wait_count := wait_count + 1;
end;

procedure RemoveWait(i : WaitIndex);
begin
  for j : WaitIndex do
    if j >= i & j + 1 < wait_count then
      wait[j] := wait[j + 1];
    endif;
  endfor;
  wait_count := wait_count - 1;
  undefine wait[wait_count];
end;

procedure PopReceive(h : Hart);
begin
  for i : 0..RECEIVE_DEPTH-2 do
    if i + 1 < receive[h].count then
      receive[h].entry[i] := receive[h].entry[i + 1];
    endif;
  endfor;
  receive[h].count := receive[h].count - 1;
  undefine receive[h].entry[receive[h].count];
  part[h].credit_pending := part[h].credit_pending + 1;
end;

-- A0 bookkeeping in program order, which gives what A1 and the L2 must see.
procedure Select(h : Hart; var stage : Stage);
var op : Op;
    flight : Flight;
begin
  op := receive[h].entry[0];
  PopReceive(h);
  undefine flight;
  flight.hart := h;
  flight.op := op;
  flight.expected_operand := part[h].shadow[op.rs];
  if IsMemory(op.kind) then
    flight.expected_line := LineOf(op.kind, part[h].shadow[op.rs], op.imm);
    if IsLoad(op.kind) then
      part[h].loads_selected := part[h].loads_selected + 1;
      flight.ordinal := part[h].loads_selected;
      flight.expected_data := part[h].last_store[flight.expected_line];
    else
      part[h].stores_selected := part[h].stores_selected + 1;
      flight.ordinal := part[h].stores_selected;
      part[h].last_store[flight.expected_line] := part[h].stores_selected;
    endif;
  endif;
  switch op.kind
  case K_LOAD_POST, K_STORE_POST, K_ALU:
    part[h].shadow[op.rs] := (part[h].shadow[op.rs] + op.imm) % VALUES;
  case K_RECV:
    part[h].shadow[op.rd] := op.imm;
  endswitch;
  stage.valid := true;
  stage.flight := flight;
end;

-- Read at the A0 to A1 edge returns the old word, so the write of that edge is bypassed.
procedure ReadOperand(var stage : Stage; write : boolean; h : Hart; r : Register; v : Value);
begin
  if stage.valid then
    if write & h = stage.flight.hart & r = stage.flight.op.rs then
      stage.flight.operand := v;
    else
      stage.flight.operand := regfile[stage.flight.hart][stage.flight.op.rs];
    endif;
    if stage.flight.operand != stage.flight.expected_operand then
      error "A1 reads a stale address register";
    endif;
    if IsMemory(stage.flight.op.kind) then
      stage.flight.line := LineOf(stage.flight.op.kind, stage.flight.operand, stage.flight.op.imm);
    endif;
  endif;
end;

procedure L2Accept();
begin
  switch request.kind
  case REQ_LOAD:
    if request.ordinal != l2_last_load[request.hart] + 1 then
      error "loads of a hart reach the L2 out of order";
    endif;
    if memory[request.hart][request.line] != request.expected_data then
      error "load reaches the L2 before the last older store to its line";
    endif;
    l2_last_load[request.hart] := request.ordinal;
  case REQ_STORE:
    if request.ordinal != l2_last_store[request.hart] + 1 then
      error "stores of a hart reach the L2 out of order";
    endif;
    l2_last_store[request.hart] := request.ordinal;
    memory[request.hart][request.line] := request.ordinal;
  endswitch;
  request_valid := false;
  undefine request;
end;

-- Start

ruleset first : Program; second : Program do
  startstate "programs"
    for h : Hart do
      undefine part[h];
      part[h].program := (h = 0 ? first : second);
      part[h].pc := 0;
      part[h].queued := 0;
      part[h].credit_pending := 0;
      part[h].data_pending_count := 0;
      part[h].stores_selected := 0;
      part[h].loads_selected := 0;
      for r : Register do
        part[h].shadow[r] := 0;
        regfile[h][r] := 0;
      endfor;
      for l : Line do
        part[h].last_store[l] := 0;
        memory[h][l] := 0;
      endfor;
      undefine receive[h];
      receive[h].count := 0;
      head_wait[h] := 0;
      port_losses[h] := 0;
      l2_last_store[h] := 0;
      l2_last_load[h] := 0;
    endfor;
    credit_pointer := 0;
    m_pointer := 0;
    w_pointer := 0;
    turn := false;
    hold_q := false;
    m_first := false;
    undefine a1_m;
    a1_m.valid := false;
    undefine a1_w;
    a1_w.valid := false;
    undefine a2;
    a2.valid := false;
    undefine wait;
    wait_count := 0;
    for e : Entry do
      undefine store[e];
      store[e].valid := false;
    endfor;
    undefine data_registers;
    data_registers.count := 0;
    drain_valid := false;
    undefine drain_entry;
    request_valid := false;
    undefine request;
    config_write_pending := false;
    config_write_done := false;
    answer_pending := false;
    config_read_done := false;
    events := first = EVENT_FIRST & second = EVENT_SECOND;
  end;
end;

-- One clock cycle

ruleset send : boolean; data : 0..HARTS; ready : boolean; config : 0..2 do
  rule "cycle"
    (config = 1 -> events & !config_write_done) & (config = 2 -> events & !config_read_done)
  ==>
  var hold : boolean;
      waiting : array [Hart] of boolean;
      a2_moves : boolean;
      a2_to_request : boolean;
      a2_to_wait : boolean;
      a2_to_entry : boolean;
      load_leaves : 0..WAIT_ENTRIES;
      store_leaves : 0..WAIT_ENTRIES;
      free_count : 0..STORE_ENTRIES;
      lowest_free : Entry;
      write : boolean;
      write_hart : Hart;
      write_register : Register;
      write_value : Value;
      next_m : Stage;
      next_w : Stage;
      pick : Hart;
      found : boolean;
      m_hart : Hart;
      m_found : boolean;
      w_hart : Hart;
      w_found : boolean;
      conflict : boolean;
      memory_valid : boolean;
      memory_grant : boolean;
      register_valid : boolean;
      candidate : Op;
      drained : array [Entry] of boolean;
      register_free : boolean;
  begin
    -- A0 and A2 see the wait buffer as it was at the start of the cycle
    for h : Hart do
      waiting[h] := OlderWaiting(h);
    endfor;

    -- L2 port and skid buffer
    if request_valid & ready then
      L2Accept();
    endif;
    register_free := !request_valid;
    if answer_pending & !request_valid then
      request_valid := true;
      request.kind := REQ_ANSWER;
      undefine request.hart;
      undefine request.line;
      undefine request.ordinal;
      undefine request.expected_data;
      answer_pending := false;
    endif;

    -- Free entries at the start of the cycle
    free_count := 0;
    undefine lowest_free;
    for e : Entry do
      if !store[e].valid then
        if free_count = 0 then
          lowest_free := e;
        endif;
        free_count := free_count + 1;
      endif;
      drained[e] := false;
    endfor;

    -- Urgent drain
    if drain_valid & Urgent(drain_entry) & !request_valid then
      request_valid := true;
      request.kind := REQ_STORE;
      request.hart := store[drain_entry].hart;
      request.line := store[drain_entry].line;
      request.ordinal := store[drain_entry].ordinal;
      undefine request.expected_data;
      drained[drain_entry] := true;
    endif;

    -- Wait buffer: the oldest ready load and the oldest ready store may both leave
    load_leaves := WAIT_ENTRIES;
    store_leaves := WAIT_ENTRIES;
    for i : WaitIndex do
      if i < wait_count & OldestWaitingOfHart(i) then
        if IsLoad(wait[i].flight.op.kind) then
          if load_leaves = WAIT_ENTRIES & !request_valid
             & !(exists e : Entry do wait[i].match[e] endexists) then
            SendRequest(wait[i].flight, REQ_LOAD);
            load_leaves := i;
          endif;
        elsif store_leaves = WAIT_ENTRIES & free_count > 0 then
          TakeEntry(wait[i].flight, lowest_free);
          for j : WaitIndex do
            if j > i & j < wait_count & wait[j].flight.hart = wait[i].flight.hart
               & IsLoad(wait[j].flight.op.kind) & wait[j].flight.line = wait[i].flight.line then
              wait[j].match[lowest_free] := true;
            endif;
          endfor;
          free_count := free_count - 1;
          store_leaves := i;
        endif;
      endif;
    endfor;

    -- A2 store check and issue, one store-buffer allocation a cycle
    a2_moves := true;
    a2_to_request := false;
    a2_to_wait := false;
    a2_to_entry := false;
    if a2.valid then
      alias f : a2.flight do
        if f.line != f.expected_line then
          error "AGU line differs from the program's";
        endif;
        if IsLoad(f.op.kind) then
          if waiting[f.hart]
             | exists e : Entry do store[e].valid & store[e].hart = f.hart & store[e].line = f.line endexists then
            a2_to_wait := true;
          elsif !request_valid then
            a2_to_request := true;
          else
            a2_moves := false;
          endif;
        else
          if !waiting[f.hart] & free_count > 0 & store_leaves = WAIT_ENTRIES then
            a2_to_entry := true;
          else
            a2_to_wait := true;
          endif;
        endif;
      endalias;
      if a2_to_wait & wait_count = WAIT_ENTRIES then
        a2_moves := false;
      endif;
      if a2_moves then
        if a2_to_request then
          SendRequest(a2.flight, REQ_LOAD);
        elsif a2_to_entry then
          TakeEntry(a2.flight, lowest_free);
          free_count := free_count - 1;
        endif;
      endif;
    endif;
    if load_leaves < WAIT_ENTRIES & store_leaves < WAIT_ENTRIES & load_leaves < store_leaves then
      RemoveWait(store_leaves);
      RemoveWait(load_leaves);
    else
      if load_leaves < WAIT_ENTRIES then
        RemoveWait(load_leaves);
      endif;
      if store_leaves < WAIT_ENTRIES then
        RemoveWait(store_leaves);
      endif;
    endif;
    if a2.valid & a2_moves & a2_to_wait then
      PushWait(a2.flight);
    endif;

    -- Ordinary drain
    if drain_valid & !drained[drain_entry] & !request_valid then
      request_valid := true;
      request.kind := REQ_STORE;
      request.hart := store[drain_entry].hart;
      request.line := store[drain_entry].line;
      request.ordinal := store[drain_entry].ordinal;
      undefine request.expected_data;
      drained[drain_entry] := true;
    endif;

    -- Drain waiting bound, counted only on cycles that a request could be loaded
    for e : Entry do
      if Drainable(e) & !drained[e] then
        if register_free & store[e].wait < WAIT_CAP then store[e].wait := store[e].wait + 1; endif;
        if store[e].age < AGE_LIMIT then store[e].age := store[e].age + 1; endif;
      endif;
    endfor;
    if drain_valid & drained[drain_entry] then
      undefine store[drain_entry];
      store[drain_entry].valid := false;
      for i : WaitIndex do
        if i < wait_count then
          wait[i].match[drain_entry] := false;
        endif;
      endfor;
      drain_valid := false;
      undefine drain_entry;
    endif;

    -- Drain read of the data macros, urgent entries first
    if !drain_valid then
      found := false;
      for e : Entry do
        if !found & Drainable(e) & Urgent(e) then
          drain_valid := true;
          drain_entry := e;
          found := true;
        endif;
      endfor;
      for e : Entry do
        if !found & Drainable(e) then
          drain_valid := true;
          drain_entry := e;
          found := true;
        endif;
      endfor;
    endif;

    -- Store data write port
    if data_registers.count > 0 then
      alias slot : store[data_registers.entry[0]] do
        if !slot.valid | slot.present then
          error "store data for an entry that does not expect it";
        endif;
        slot.present := true;
      endalias;
      if data_registers.count > 1 then
        data_registers.entry[0] := data_registers.entry[1];
      endif;
      data_registers.count := data_registers.count - 1;
      undefine data_registers.entry[data_registers.count];
    endif;

    -- A1 register write, configuration first
    -- A post-increment writes its base in its first A1 cycle only, so a held one is not applied twice.
    hold := a2.valid & !a2_moves;
    write := false;
    undefine write_hart;
    undefine write_register;
    undefine write_value;
    if a1_w.valid & WritesW(a1_w.flight.op.kind) then
      write := true;
      write_hart := a1_w.flight.hart;
      if a1_w.flight.op.kind = K_RECV then
        write_register := a1_w.flight.op.rd;
        write_value := a1_w.flight.op.imm;
      else
        write_register := a1_w.flight.op.rs;
        write_value := (a1_w.flight.operand + a1_w.flight.op.imm) % VALUES;
      endif;
    endif;
    if a1_m.valid & IsPost(a1_m.flight.op.kind) & m_first then
      if write then
        error "two writes on the register port";
      endif;
      write := true;
      write_hart := a1_m.flight.hart;
      write_register := a1_m.flight.op.rs;
      write_value := (a1_m.flight.operand + a1_m.flight.op.imm) % VALUES;
    endif;
    if config_write_pending & !write then
      write := true;
      write_hart := 0;
      write_register := CONFIG_REGISTER;
      write_value := CONFIG_VALUE;
      config_write_pending := false;
      part[0].shadow[CONFIG_REGISTER] := CONFIG_VALUE;
    endif;

    -- A0 picks, a waiting hart offering no memory op
    m_found := false;
    undefine m_hart;
    for k : 0..HARTS-1 do
      pick := (m_pointer + k) % HARTS;
      if !m_found & receive[pick].count > 0 & !waiting[pick] then
        candidate := receive[pick].entry[0];
        if IsMemory(candidate.kind) & !(IsPost(candidate.kind) & config_write_pending) then
          m_found := true;
          m_hart := pick;
        endif;
      endif;
    endfor;
    w_found := false;
    undefine w_hart;
    for k : 0..HARTS-1 do
      pick := (w_pointer + k) % HARTS;
      if !w_found & receive[pick].count > 0 then
        candidate := receive[pick].entry[0];
        if !IsMemory(candidate.kind) & candidate.kind != K_END
           & !(WritesW(candidate.kind) & config_write_pending) then
          w_found := true;
          w_hart := pick;
        endif;
      endif;
    endfor;

    -- A post-increment op and a writing W op take the port in turn. The hold reaches this choice
    -- a cycle late, so the memory slot can win a cycle in which it is held and neither slot goes.
    conflict := m_found & w_found;
    if conflict then
      conflict := IsPost(receive[m_hart].entry[0].kind) & WritesW(receive[w_hart].entry[0].kind);
    endif;
    memory_valid := m_found & !(conflict & (!turn | hold_q));
    register_valid := w_found & !(conflict & turn & !hold_q);
    memory_grant := memory_valid & !hold;
    if conflict then
      if !memory_valid & !hold & port_losses[m_hart] < 2 then
        port_losses[m_hart] := port_losses[m_hart] + 1;
      endif;
      if !register_valid & port_losses[w_hart] < 2 then
        port_losses[w_hart] := port_losses[w_hart] + 1;
      endif;
    endif;

    -- Receive heads that could go but were passed over
    for h : Hart do
      if receive[h].count = 0 | (memory_grant & m_hart = h) | (register_valid & w_hart = h) then
        head_wait[h] := 0;
      elsif !IsMemory(receive[h].entry[0].kind) | (!waiting[h] & !hold) then
        if head_wait[h] < WAIT_CAP then head_wait[h] := head_wait[h] + 1; endif;
      endif;
    endfor;

    undefine next_m;
    next_m.valid := false;
    undefine next_w;
    next_w.valid := false;
    if register_valid then
      if WritesW(receive[w_hart].entry[0].kind) then
        turn := true;
      endif;
    endif;
    if memory_grant then
      port_losses[m_hart] := 0;
      if IsPost(receive[m_hart].entry[0].kind) then
        turn := false;
      endif;
      Select(m_hart, next_m);
      m_pointer := (m_hart + 1) % HARTS;
    endif;
    if register_valid then
      port_losses[w_hart] := 0;
      Select(w_hart, next_w);
      w_pointer := (w_hart + 1) % HARTS;
    endif;
    hold_q := hold;

    -- Only the memory path holds
    ReadOperand(next_m, write, write_hart, write_register, write_value);
    ReadOperand(next_w, write, write_hart, write_register, write_value);
    if !hold then
      if a1_m.valid then
        a2 := a1_m;
      else
        undefine a2;
        a2.valid := false;
      endif;
      a1_m := next_m;
    endif;
    m_first := memory_grant;
    a1_w := next_w;

    if write then
      regfile[write_hart][write_register] := write_value;
    endif;

    -- Op credit back to the partition, one a cycle, harts in turn
    found := false;
    for k : 0..HARTS-1 do
      pick := (credit_pointer + k) % HARTS;
      if !found & part[pick].credit_pending > 0 then
        part[pick].credit_pending := part[pick].credit_pending - 1;
        part[pick].queued := part[pick].queued - 1;
        credit_pointer := (pick + 1) % HARTS;
        found := true;
      endif;
    endfor;

    -- Partition sends one access op a cycle, within its hart's limit and the queue's depth
    found := false;
    for k : 0..HARTS-1 do
      pick := HARTS - 1 - k;
      alias p : part[pick] do
        if !found & (pick = 0 | send) & KindOf(p.program, p.pc) != K_END
           & p.queued < RECEIVE_HART_LIMIT & part[0].queued + part[1].queued < RECEIVE_DEPTH then
          if receive[pick].count = RECEIVE_HART_LIMIT then
            error "access op arrives at a full receive queue";
          endif;
          receive[pick].entry[receive[pick].count] := OpOf(p.program, p.pc);
          receive[pick].count := receive[pick].count + 1;
          p.queued := p.queued + 1;
          p.pc := p.pc + 1;
          found := true;
        endif;
      endalias;
    endfor;

    -- Store data from the lanes, one hart a cycle
    if data > 0 then
      alias p : part[data - 1] do
        if p.data_pending_count > 0 & data_registers.count < DATA_REGISTERS then
          data_registers.entry[data_registers.count] := p.data_pending[0];
          data_registers.count := data_registers.count + 1;
          for i : 0..STORE_ENTRIES-2 do
            if i + 1 < p.data_pending_count then
              p.data_pending[i] := p.data_pending[i + 1];
            endif;
          endfor;
          p.data_pending_count := p.data_pending_count - 1;
          undefine p.data_pending[p.data_pending_count];
        endif;
      endalias;
    endif;

    -- Configuration packets from the response channel
    if config = 1 then
      config_write_pending := true;
      config_write_done := true;
    elsif config = 2 then
      answer_pending := true;
      config_read_done := true;
    endif;
  end;
end;

-- Invariants

invariant "op credits are conserved"
  (forall h : Hart do part[h].queued = receive[h].count + part[h].credit_pending endforall)
  & part[0].queued + part[1].queued <= RECEIVE_DEPTH;

invariant "every entry awaiting data has one store-data credit"
  forall e : Entry do
    (store[e].valid & !store[e].present) -> TokensFor(e) = 1
  endforall;

invariant "no credit names a free or filled entry"
  forall e : Entry do
    (!store[e].valid | store[e].present) -> TokensFor(e) = 0
  endforall;

invariant "store entries of a hart have distinct ages"
  forall e : Entry do forall f : Entry do
    (e != f & store[e].valid & store[f].valid & store[e].hart = store[f].hart) -> store[e].ordinal != store[f].ordinal
  endforall endforall;

invariant "the drain reads a drainable entry"
  drain_valid -> Drainable(drain_entry);

invariant "wait buffer keeps each hart in order"
  forall i : WaitIndex do forall j : WaitIndex do
    (i < j & j < wait_count & wait[i].flight.hart = wait[j].flight.hart
     & IsLoad(wait[i].flight.op.kind) = IsLoad(wait[j].flight.op.kind)) -> wait[i].flight.ordinal < wait[j].flight.ordinal
  endforall endforall;

invariant "a waiting load matches every store of its hart and line"
  forall i : WaitIndex do forall e : Entry do
    (i < wait_count & IsLoad(wait[i].flight.op.kind) & store[e].valid
     & store[e].hart = wait[i].flight.hart & store[e].line = wait[i].flight.line) -> wait[i].match[e]
  endforall endforall;

invariant "the register port never passes one op over twice in a row"
  forall h : Hart do port_losses[h] <= 1 endforall;

invariant "a receive-queue head waits a bounded number of cycles"
  forall h : Hart do head_wait[h] <= HEAD_WAIT_BOUND endforall;

invariant "a drainable store waits a bounded number of free cycles"
  forall e : Entry do store[e].valid -> store[e].wait <= DRAIN_WAIT_BOUND endforall;

liveness "every program completes"
  Done();
