// Reference model and scoreboard: access strands run in program order as the program is built
class lompoc_reference;

  // Program streams that the cores send and the lanes answer
  logic [47:0]  access_stream [HARTS][$];
  logic [47:0]  exec_stream   [HARTS][$];
  logic [63:0]  value_stream  [HARTS][$];
  logic [127:0] store_stream  [HARTS][$];

  // Architectural state of the access strands
  logic [63:0]  registers      [HARTS][8];
  bit           register_known [HARTS][8];
  logic [63:0]  value_history  [HARTS][$];
  logic [127:0] store_history  [HARTS][$];
  int           receives_emitted [HARTS];
  int           exec_serial [HARTS];

  // Expectations in program order
  logic [47:0]      expected_issues   [HARTS][$];
  expected_load_t   expected_loads    [HARTS][$];
  expected_store_t  expected_stores   [HARTS][$];
  bit               expected_branches [HARTS][$];
  expected_answer_t expected_answers  [$];
  int               loads_emitted  [HARTS];
  int               load_uses_emitted [HARTS];
  int               stores_emitted [HARTS];
  int               last_store_to_line [HARTS][logic [35:0]];
  int               last_load_to_line  [HARTS][logic [35:0]];

  // Observed at the ports
  int           loads_seen [HARTS];
  int           stores_seen [HARTS];
  int           load_uses_issued [HARTS];
  int           issued [HARTS];
  int           last_slot [HARTS];
  int           slots_in_use_max [HARTS];
  logic [127:0] load_data [HARTS][int];
  bit           tag_busy  [512];
  int           tag_hart  [512];
  int           tag_index [512];
  int           outstanding;
  int           store_data_delivered [HARTS];
  longint       store_data_cycle [HARTS][int];
  longint       value_cycles [HARTS][$];

  // Counters as the block must hold them
  bit     counters_enabled;
  longint load_request_count;
  longint store_request_count;
  longint dropped_count;
  longint wait_entries_floor;

  // Measurements
  longint progress;
  longint load_requests_total;
  longint store_requests_total;
  int     receive_wait_max;
  int     receive_waits;
  int     store_drain_max;
  int     store_drain_min;
  int     store_drains;
  lompoc_grant_spacing load_spacing;

  // A store may not drain ahead of loads before its data has waited 16 cycles. It is
  // judged only when the port took a load in every cycle since its data came, the
  // sign that a load sat in A2 throughout.
  bit     drain_floor_check;
  longint last_cycle_without_load;
  int     drain_floor_checks;

  // A load may leave only once the load-use op of the load 32 before it has freed its slot.
  // It is judged only where the lanes take every op at once, so that the port shows each pop.
  bit     slot_order_check;

  function new();
    for (int g = 0; g < HARTS; g++)
      exec_serial[g] = 0;
    progress = 0;
    load_requests_total = 0;
    store_requests_total = 0;
    receive_wait_max = 0;
    receive_waits = 0;
    store_drain_max = 0;
    store_drain_min = 1 << 30;
    store_drains = 0;
    load_spacing = new("load requests over the sixteen harts", HARTS);
    drain_floor_check = 1'b0;
    slot_order_check = 1'b0;
    last_cycle_without_load = 0;
    drain_floor_checks = 0;
    clear();
  endfunction

  // Forget the program and everything in flight, as a reset of the block does
  function void clear();
    for (int g = 0; g < HARTS; g++) begin
      access_stream[g].delete();
      exec_stream[g].delete();
      value_stream[g].delete();
      store_stream[g].delete();
      value_history[g].delete();
      store_history[g].delete();
      expected_issues[g].delete();
      expected_loads[g].delete();
      expected_stores[g].delete();
      expected_branches[g].delete();
      last_store_to_line[g].delete();
      last_load_to_line[g].delete();
      load_data[g].delete();
      store_data_cycle[g].delete();
      for (int r = 0; r < 8; r++) begin
        registers[g][r] = '0;
        register_known[g][r] = 1'b0;
      end
      receives_emitted[g] = 0;
      loads_emitted[g] = 0;
      load_uses_emitted[g] = 0;
      stores_emitted[g] = 0;
      loads_seen[g] = 0;
      stores_seen[g] = 0;
      load_uses_issued[g] = 0;
      issued[g] = 0;
      last_slot[g] = -1;
      slots_in_use_max[g] = 0;
      store_data_delivered[g] = 0;
      value_cycles[g].delete();
    end
    for (int t = 0; t < 512; t++) begin
      tag_busy[t] = 1'b0;
      tag_hart[t] = 0;
      tag_index[t] = 0;
    end
    expected_answers.delete();
    outstanding = 0;
    counters_enabled = 1'b1;
    load_request_count = 0;
    store_request_count = 0;
    dropped_count = 0;
    wait_entries_floor = 0;
  endfunction

  // Program building

  function logic [63:0] read_register(int g, int r);
    if (!register_known[g][r])
      $fatal(1, "bench program reads unset register %0d of hart %0d", r, g);
    return registers[g][r];
  endfunction

  function void set_register(int g, int r, logic [63:0] value);
    registers[g][r] = value;
    register_known[g][r] = 1'b1;
  endfunction

  function void emit_exec(int g, int kind, logic [127:0] data = '0);
    logic [42:0] payload = {4'(g), 16'(exec_serial[g]), 23'($urandom)};
    logic [47:0] op = exec_op(g % HARTS_PER_CORE, kind, payload);
    exec_serial[g]++;
    if (kind == EXEC_LOAD_USE)
      load_uses_emitted[g]++;
    exec_stream[g].push_back(op);
    expected_issues[g].push_back(op);
    if (kind == EXEC_STORE_DATA) begin
      store_stream[g].push_back(data);
      store_history[g].push_back(data);
    end
    if (kind == EXEC_VALUE) begin
      value_stream[g].push_back(data[63:0]);
      value_history[g].push_back(data[63:0]);
    end
  endfunction

  function void emit_access(int g, int opcode, int rd, int rs, int func, logic [31:0] imm);
    logic [63:0] base;
    logic [63:0] address;
    logic [63:0] source;
    access_stream[g].push_back(access_op(g % HARTS_PER_CORE, opcode, rd, rs, func, imm));
    case (opcode)
      OP_LOAD, OP_LOAD_POST, OP_STORE, OP_STORE_POST: begin
        base = read_register(g, rs);
        address = (opcode == OP_LOAD || opcode == OP_STORE) ? base + sext(imm) : base;
        if (opcode == OP_LOAD_POST || opcode == OP_STORE_POST)
          registers[g][rs] = base + sext(imm);
        if (opcode == OP_LOAD || opcode == OP_LOAD_POST)
          expect_load(g, address[39:4]);
        else
          expect_store(g, address[39:4], store_mask(func, address[3:0]));
      end
      OP_ALU: begin
        source = (func == 7) ? 64'd0 : read_register(g, rs);
        set_register(g, rd, alu_result(func, source, imm));
      end
      OP_BRANCH:
        expected_branches[g].push_back(branch_outcome(func, read_register(g, rs), imm));
      OP_RECV: begin
        if (receives_emitted[g] >= value_history[g].size())
          $fatal(1, "bench program receives a value that hart %0d never produces", g);
        set_register(g, rd, value_history[g][receives_emitted[g]]);
        receives_emitted[g]++;
      end
      default: ;
    endcase
  endfunction

  // The slot rule: the load-use op of load n stands before load n+32 in the hart's program
  function void expect_load(int g, logic [35:0] line);
    expected_load_t entry;
    if (loads_emitted[g] >= load_uses_emitted[g] + SLOTS)
      $fatal(1, "bench program breaks the slot rule: hart %0d load %0d comes before the load-use op of load %0d",
             g, loads_emitted[g], loads_emitted[g] - SLOTS);
    entry.line = line;
    entry.last_store = last_store_to_line[g].exists(line) ? last_store_to_line[g][line] : -1;
    expected_loads[g].push_back(entry);
    last_load_to_line[g][line] = loads_emitted[g];
    loads_emitted[g]++;
  endfunction

  function void expect_store(int g, logic [35:0] line, logic [15:0] mask);
    expected_store_t entry;
    entry.line = line;
    entry.mask = mask;
    entry.last_load = last_load_to_line[g].exists(line) ? last_load_to_line[g][line] : -1;
    expected_stores[g].push_back(entry);
    last_store_to_line[g][line] = stores_emitted[g];
    stores_emitted[g]++;
  endfunction

  function void expect_answer(logic [15:0] address, logic [63:0] value, bit at_least = 1'b0);
    expected_answer_t entry;
    entry.address = address;
    entry.value = value;
    entry.at_least = at_least;
    expected_answers.push_back(entry);
  endfunction

  // Checks at the L2 request port

  function void check_request(l2_outputs_t request);
    progress++;
    case (request.req_kind)
      REQ_LOAD: check_load(request);
      REQ_STORE: check_store(request);
      REQ_ANSWER: check_answer(request);
      default: fail($sformatf("request of kind 3, which is never sent (tag %h, line %h)",
                              request.req_tag, request.req_addr));
    endcase
  endfunction

  function void check_load(l2_outputs_t request);
    int g = int'(request.req_tag[8:5]);
    int slot = int'(request.req_tag[4:0]);
    int index = loads_seen[g];
    expected_load_t expected;
    if (expected_loads[g].size() == 0) begin
      fail($sformatf("load request for hart %0d (tag %h, line %h) that its program does not make",
                     g, request.req_tag, request.req_addr));
      return;
    end
    expected = expected_loads[g].pop_front();
    if (request.req_addr != expected.line)
      fail($sformatf("hart %0d load %0d: line %h, expected %h", g, index, request.req_addr, expected.line));
    if (request.req_mask != 16'hFFFF || request.req_data != '0)
      fail($sformatf("hart %0d load %0d: mask %h data %h, expected all ones and zero",
                     g, index, request.req_mask, request.req_data));
    if (last_slot[g] >= 0 && slot != (last_slot[g] + 1) % SLOTS)
      fail($sformatf("hart %0d load %0d: slot %0d after slot %0d, slots are taken in order",
                     g, index, slot, last_slot[g]));
    if (tag_busy[request.req_tag])
      fail($sformatf("hart %0d load %0d: tag %h is still outstanding", g, index, request.req_tag));
    if (slot_order_check && index >= SLOTS && load_uses_issued[g] <= index - SLOTS)
      fail($sformatf("hart %0d load %0d left in slot %0d before the load-use op of load %0d freed it",
                     g, index, slot, index - SLOTS));
    if (expected.last_store >= stores_seen[g])
      fail($sformatf("hart %0d load %0d to line %h left before its older store %0d to that line",
                     g, index, expected.line, expected.last_store));
    load_spacing.note(g);
    last_slot[g] = slot;
    tag_busy[request.req_tag] = 1'b1;
    tag_hart[request.req_tag] = g;
    tag_index[request.req_tag] = index;
    outstanding++;
    loads_seen[g]++;
    if (loads_seen[g] - load_uses_issued[g] > slots_in_use_max[g])
      slots_in_use_max[g] = loads_seen[g] - load_uses_issued[g];
    load_requests_total++;
    if (counters_enabled)
      load_request_count++;
  endfunction

  function bit store_matches(int g, int position, l2_outputs_t request);
    expected_store_t expected = expected_stores[g][position];
    int index = stores_seen[g] + position;
    return request.req_addr == expected.line && request.req_mask == expected.mask
        && index < store_history[g].size() && request.req_data == store_history[g][index];
  endfunction

  function void check_store(l2_outputs_t request);
    int g;
    int index;
    int late;
    int waited;
    expected_store_t expected;
    if (request.req_tag != '0)
      fail($sformatf("store request with tag %h, stores carry tag 0", request.req_tag));
    g = -1;
    for (int h = 0; h < HARTS && g < 0; h++)
      if (expected_stores[h].size() > 0 && store_matches(h, 0, request))
        g = h;
    if (g < 0) begin
      late = -1;
      for (int h = 0; h < HARTS && late < 0; h++)
        for (int p = 1; p < expected_stores[h].size() && late < 0; p++)
          if (store_matches(h, p, request)) begin
            late = h;
            fail($sformatf("store request (line %h mask %h) is hart %0d's store %0d, ahead of its older store %0d",
                           request.req_addr, request.req_mask, h, stores_seen[h] + p, stores_seen[h]));
          end
      if (late < 0) begin
        g = int'(request.req_data[119:116]);
        if (expected_stores[g].size() > 0 && stores_seen[g] < store_history[g].size())
          fail($sformatf("store request line %h mask %h data %h matches no hart's next store; hart %0d expects line %h mask %h data %h",
                         request.req_addr, request.req_mask, request.req_data, g,
                         expected_stores[g][0].line, expected_stores[g][0].mask, store_history[g][stores_seen[g]]));
        else
          fail($sformatf("store request line %h mask %h data %h that no program makes",
                         request.req_addr, request.req_mask, request.req_data));
      end
      return;
    end
    index = stores_seen[g];
    expected = expected_stores[g].pop_front();
    if (expected.last_load >= loads_seen[g])
      fail($sformatf("hart %0d store %0d to line %h left before its older load %0d to that line",
                     g, index, expected.line, expected.last_load));
    if (!store_data_cycle[g].exists(index))
      fail($sformatf("hart %0d store %0d reached the L2 before the lanes sent its data", g, index));
    else begin
      waited = int'(bench_cycle - store_data_cycle[g][index]);
      store_drains++;
      if (waited > store_drain_max)
        store_drain_max = waited;
      if (waited < store_drain_min)
        store_drain_min = waited;
      if (drain_floor_check && last_cycle_without_load <= store_data_cycle[g][index]) begin
        drain_floor_checks++;
        if (waited < 16)
          fail($sformatf("hart %0d store %0d drained %0d cycles after its data while loads took every request cycle",
                         g, index, waited));
      end
    end
    stores_seen[g]++;
    store_requests_total++;
    if (counters_enabled)
      store_request_count++;
  endfunction

  function void check_answer(l2_outputs_t request);
    expected_answer_t expected;
    if (expected_answers.size() == 0) begin
      fail($sformatf("configuration answer for address %h that nothing asked for", request.req_addr));
      return;
    end
    expected = expected_answers.pop_front();
    if (request.req_tag != '0 || request.req_mask != '0 || request.req_addr != {20'd0, expected.address})
      fail($sformatf("answer to read of %h: tag %h addr %h mask %h, expected tag 0, addr %h, mask 0",
                     expected.address, request.req_tag, request.req_addr, request.req_mask, expected.address));
    if (request.req_data[127:64] != '0)
      fail($sformatf("answer to read of %h has %h above its value", expected.address, request.req_data[127:64]));
    if (expected.at_least && request.req_data[63:0] < expected.value)
      fail($sformatf("read of configuration address %h gave %0d, expected at least %0d",
                     expected.address, request.req_data[63:0], expected.value));
    if (!expected.at_least && request.req_data[63:0] != expected.value)
      fail($sformatf("read of configuration address %h gave %0d (%h), expected %0d",
                     expected.address, request.req_data[63:0], request.req_data[63:0], expected.value));
  endfunction

  // Called by the L2 model when the block takes a load response
  function void record_load_response(logic [8:0] tag, logic [127:0] data);
    int g = tag_hart[tag];
    if (!tag_busy[tag])
      $fatal(1, "bench L2 answered tag %h, which has no load outstanding", tag);
    load_data[g][tag_index[tag]] = data;
    tag_busy[tag] = 1'b0;
    outstanding--;
    progress++;
  endfunction

  // Checks at the cores' ports

  // Returns the op's kind, or -1 when the op is not the hart's next one
  function int check_issue(int core, logic [47:0] op, logic [127:0] operand);
    int hart = int'(op[46:45]);
    int g = core * HARTS_PER_CORE + hart;
    int kind = int'(op[44:43]);
    int index = issued[g];
    logic [47:0] expected;
    progress++;
    if (op[47]) begin
      fail($sformatf("core %0d issued access op %h to its lanes", core, op));
      return -1;
    end
    if (expected_issues[g].size() == 0) begin
      fail($sformatf("core %0d issued op %h for hart %0d, which has no op left", core, op, hart));
      return -1;
    end
    expected = expected_issues[g].pop_front();
    issued[g]++;
    if (op != expected) begin
      fail($sformatf("hart %0d issue %0d: op %h, expected %h (lost, repeated or reordered)",
                     g, index, op, expected));
      return -1;
    end
    if (kind == EXEC_LOAD_USE) begin
      if (!load_data[g].exists(load_uses_issued[g]))
        fail($sformatf("hart %0d load-use op %0d issued with operand %h before the L2 returned its load %0d",
                       g, index, operand, load_uses_issued[g]));
      else if (operand != load_data[g][load_uses_issued[g]])
        fail($sformatf("hart %0d load-use op %0d: operand %h, expected load %0d's data %h",
                       g, index, operand, load_uses_issued[g], load_data[g][load_uses_issued[g]]));
      else
        load_data[g].delete(load_uses_issued[g]);
      load_uses_issued[g]++;
    end
    else if (operand != '0)
      fail($sformatf("hart %0d op %0d of kind %0d issued with operand %h, expected 0", g, index, kind, operand));
    return kind;
  endfunction

  function void check_branch(int core, int hart, bit taken);
    int g = core * HARTS_PER_CORE + hart;
    bit expected;
    progress++;
    if (expected_branches[g].size() == 0) begin
      fail($sformatf("branch outcome for hart %0d, whose program has no branch left", g));
      return;
    end
    expected = expected_branches[g].pop_front();
    if (taken != expected)
      fail($sformatf("hart %0d branch outcome %0d, expected %0d", g, taken, expected));
    if (value_cycles[g].size() > 0) begin
      receive_waits++;
      if (int'(longint'(bench_cycle) - value_cycles[g][0]) > receive_wait_max)
        receive_wait_max = int'(longint'(bench_cycle) - value_cycles[g][0]);
      void'(value_cycles[g].pop_front());
    end
  endfunction

  function void note_store_data(int g);
    store_data_cycle[g][store_data_delivered[g]] = longint'(bench_cycle);
    store_data_delivered[g]++;
    progress++;
  endfunction

  // Each value's delivery is paired with the hart's next branch outcome
  function void note_value(int g);
    value_cycles[g].push_back(longint'(bench_cycle));
    progress++;
  endfunction

  // The op_ready rule: a bit covers the ops of its own cycle, and the bit for the next cycle
  // keeps room for two ops in each of the two
  function bit op_ready_next(int count, int in_intake, bit popping, bit ready, int depth);
    return count + in_intake - int'(popping) + (ready ? 2 : 0) + 2 <= depth;
  endfunction

  // End of run

  function bit drained();
    if (expected_answers.size() > 0 || outstanding > 0)
      return 1'b0;
    for (int g = 0; g < HARTS; g++)
      if (access_stream[g].size() > 0 || exec_stream[g].size() > 0 || expected_issues[g].size() > 0
          || expected_loads[g].size() > 0 || expected_stores[g].size() > 0 || expected_branches[g].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function string pending_report();
    string text = $sformatf("%0d loads outstanding, %0d answers awaited", outstanding, expected_answers.size());
    for (int g = 0; g < HARTS; g++)
      if (access_stream[g].size() > 0 || exec_stream[g].size() > 0 || expected_issues[g].size() > 0
          || expected_loads[g].size() > 0 || expected_stores[g].size() > 0 || expected_branches[g].size() > 0)
        text = {text, $sformatf("\n  hart %0d: unsent %0d access %0d exec; awaited %0d issues %0d loads %0d stores %0d branches",
                                g, access_stream[g].size(), exec_stream[g].size(), expected_issues[g].size(),
                                expected_loads[g].size(), expected_stores[g].size(), expected_branches[g].size())};
    return text;
  endfunction

endclass
