// One core: op sender, vector lanes and branch sink

class lompoc_core_model;

  int core;
  lompoc_reference scoreboard;

  // Knobs
  int op_percent;
  int slot1_percent;
  int issue_ready_percent;
  bit issue_stall;
  int store_delay_min;
  int store_delay_max;
  int store_batch;      // when set, store data is held to the next multiple of this many cycles
  int value_delay_min;
  int value_delay_max;
  bit sending;
  int flood_queue;      // when set, this queue gets the slots whenever it may take ops
  int flood_width;      // and this many of them (1 or 2)

  // Op sender
  int rotation;
  longint store_sent [HARTS_PER_CORE][$];

  // Lanes
  lane_item_t   store_pending [HARTS_PER_CORE][$];
  lane_item_t   value_pending [HARTS_PER_CORE][$];
  bit           store_presenting;
  int           store_hart;
  int           store_rotation;
  int           value_rotation;
  bit           value_awaited [HARTS_PER_CORE];
  bit           issue_waiting;
  logic [47:0]  held_op;
  logic [127:0] held_operand;

  // Statistics
  longint issues [HARTS_PER_CORE];
  longint store_transfers;
  bit     store_transfer_now;
  longint ready_low [8];
  int     store_credit_min;
  lompoc_grant_spacing issue_spacing;
  lompoc_grant_spacing branch_spacing;

  function new(int core, lompoc_reference scoreboard);
    this.core = core;
    this.scoreboard = scoreboard;
    op_percent = 100;
    slot1_percent = 25;
    issue_ready_percent = 100;
    issue_stall = 1'b0;
    store_delay_min = 1;
    store_delay_max = 3;
    store_batch = 0;
    value_delay_min = 1;
    value_delay_max = 3;
    sending = 1'b1;
    flood_queue = -1;
    flood_width = 2;
    rotation = 0;
    store_credit_min = 1 << 30;
    store_rotation = 0;
    value_rotation = 0;
    for (int h = 0; h < HARTS_PER_CORE; h++)
      issues[h] = 0;
    store_transfers = 0;
    store_transfer_now = 1'b0;
    for (int q = 0; q < 8; q++)
      ready_low[q] = 0;
    issue_spacing = new($sformatf("core %0d execute issue over its harts", core), HARTS_PER_CORE);
    branch_spacing = new($sformatf("core %0d branch outcomes over its harts", core), HARTS_PER_CORE);
    reset();
  endfunction

  // The core's execute side is reset together with the block
  function void reset();
    for (int h = 0; h < HARTS_PER_CORE; h++) begin
      store_pending[h].delete();
      value_pending[h].delete();
      value_awaited[h] = 1'b0;
      store_sent[h].delete();
    end
    store_presenting = 1'b0;
    store_hart = 0;
    issue_waiting = 1'b0;
    held_op = '0;
    held_operand = '0;
  endfunction

  function bit idle();
    if (store_presenting)
      return 1'b0;
    for (int h = 0; h < HARTS_PER_CORE; h++)
      if (store_pending[h].size() > 0 || value_pending[h].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function longint due_after(int low, int high);
    return longint'(bench_cycle) + longint'($urandom_range(high, low));
  endfunction

  function core_inputs_t step(core_outputs_t seen);
    core_inputs_t drive = '0;
    for (int q = 0; q < 8; q++)
      if (!seen.op_ready[q])
        ready_low[q]++;

    // Branch outcomes
    if (seen.branch_valid) begin
      scoreboard.check_branch(core, int'(seen.branch_hart), seen.branch_taken);
      branch_spacing.note(int'(seen.branch_hart));
    end

    // Issued ops
    drive.issue_ready = !issue_stall && ($urandom_range(99) < issue_ready_percent);
    if (issue_waiting && !(seen.issue_valid && seen.issue_op == held_op && seen.issue_operand == held_operand))
      fail($sformatf("core %0d changed or withdrew issued op %h before the lanes took it", core, held_op));
    if (seen.issue_valid && drive.issue_ready)
      take_issue(seen.issue_op, seen.issue_operand);
    issue_waiting = seen.issue_valid && !drive.issue_ready;
    held_op = seen.issue_op;
    held_operand = seen.issue_operand;

    // Store data back to the block, in each hart's issue order
    store_transfer_now = 1'b0;
    if (!store_presenting)
      for (int i = 0; i < HARTS_PER_CORE && !store_presenting; i++) begin
        int h = (store_rotation + i) % HARTS_PER_CORE;
        if (store_pending[h].size() > 0 && store_pending[h][0].due <= longint'(bench_cycle)) begin
          store_presenting = 1'b1;
          store_hart = h;
        end
      end
    store_rotation = (store_rotation + 1) % HARTS_PER_CORE;
    if (store_presenting) begin
      drive.store_valid = 1'b1;
      drive.store_hart = 2'(store_hart);
      drive.store_data = store_pending[store_hart][0].data;
      if (seen.store_ready) begin
        void'(store_pending[store_hart].pop_front());
        scoreboard.note_store_data(core * HARTS_PER_CORE + store_hart);
        store_presenting = 1'b0;
        store_transfers++;
        store_transfer_now = 1'b1;
      end
    end

    // Values, one a cycle and without a ready
    for (int i = 0; i < HARTS_PER_CORE && !drive.value_valid; i++) begin
      int h = (value_rotation + i) % HARTS_PER_CORE;
      if (value_pending[h].size() > 0 && value_pending[h][0].due <= longint'(bench_cycle)) begin
        drive.value_valid = 1'b1;
        drive.value_hart = 2'(h);
        drive.value_data = value_pending[h][0].data[63:0];
        void'(value_pending[h].pop_front());
        value_awaited[h] = 1'b0;
        scoreboard.note_value(core * HARTS_PER_CORE + h);
      end
    end
    value_rotation = (value_rotation + 1) % HARTS_PER_CORE;

    if (sending)
      send_ops(seen.op_ready, drive);
    return drive;
  endfunction

  function void take_issue(logic [47:0] op, logic [127:0] operand);
    int hart = int'(op[46:45]);
    int g = core * HARTS_PER_CORE + hart;
    int kind = scoreboard.check_issue(core, op, operand);
    lane_item_t item;
    issues[hart]++;
    issue_spacing.note(hart);
    if (kind == EXEC_STORE_DATA) begin
      check_store_credit(hart, op);
      item.data = scoreboard.store_stream[g].pop_front();
      if (store_batch > 0)
        item.due = (longint'(bench_cycle) / longint'(store_batch) + 1) * longint'(store_batch);
      else
        item.due = due_after(store_delay_min, store_delay_max);
      store_pending[hart].push_back(item);
    end
    if (kind == EXEC_VALUE) begin
      if (value_awaited[hart])
        fail($sformatf("hart %0d value op %h issued while the hart's previous value is still in the lanes", g, op));
      value_awaited[hart] = 1'b1;
      item.data = {64'd0, scoreboard.value_stream[g].pop_front()};
      item.due = due_after(value_delay_min, value_delay_max);
      value_pending[hart].push_back(item);
    end
  endfunction

  // A store-data op issues only against the credit of a store that the core has sent, and
  // that credit cannot arrive sooner than the shortest path through the access unit
  function void check_store_credit(int hart, logic [47:0] op);
    longint waited;
    if (store_sent[hart].size() == 0) begin
      fail($sformatf("core %0d store-data op %h issued before the core sent hart %0d's matching store", core, op, hart));
      return;
    end
    waited = longint'(bench_cycle) - store_sent[hart].pop_front();
    if (waited < store_credit_min)
      store_credit_min = int'(waited);
    if (waited < STORE_CREDIT_CYCLES)
      fail($sformatf("core %0d store-data op %h issued %0d cycles after its store was sent, at least %0d expected",
                     core, op, waited, STORE_CREDIT_CYCLES));
  endfunction

  function int queue_available(int q);
    int g = core * HARTS_PER_CORE + q % HARTS_PER_CORE;
    return (q >= 4) ? scoreboard.access_stream[g].size() : scoreboard.exec_stream[g].size();
  endfunction

  // Up to two ops a cycle, each for a queue whose ready bit is set; slot 0 is the older
  function void send_ops(logic [7:0] op_ready, ref core_inputs_t drive);
    bit allowed [8];
    int taken [8];
    logic [47:0] ops [2];
    int count = 0;
    int limit = 2;
    for (int q = 0; q < 8; q++) begin
      allowed[q] = op_ready[q] && ($urandom_range(99) < op_percent);
      taken[q] = 0;
    end
    if (flood_queue >= 0 && allowed[flood_queue] && queue_available(flood_queue) > 0) begin
      for (int q = 0; q < 8; q++)
        if (q != flood_queue)
          allowed[q] = 1'b0;
      limit = flood_width;
    end
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 8 && count < limit; i++) begin
        int q = (rotation + i) % 8;
        int g = core * HARTS_PER_CORE + q % HARTS_PER_CORE;
        if (allowed[q] && queue_available(q) > taken[q]) begin
          ops[count] = (q >= 4) ? scoreboard.access_stream[g][taken[q]] : scoreboard.exec_stream[g][taken[q]];
          taken[q]++;
          count++;
        end
      end
    for (int q = 0; q < 8; q++) begin
      int g = core * HARTS_PER_CORE + q % HARTS_PER_CORE;
      logic [47:0] sent;
      for (int n = 0; n < taken[q]; n++)
        if (q >= 4) begin
          sent = scoreboard.access_stream[g].pop_front();
          if (int'(sent[44:41]) == OP_STORE || int'(sent[44:41]) == OP_STORE_POST)
            store_sent[q % HARTS_PER_CORE].push_back(longint'(bench_cycle));
        end
        else
          void'(scoreboard.exec_stream[g].pop_front());
    end
    rotation = (rotation + 1) % 8;
    if (count == 2) begin
      drive.op_valid = 2'b11;
      drive.op_data = {ops[1], ops[0]};
    end
    else if (count == 1 && $urandom_range(99) < slot1_percent) begin
      drive.op_valid = 2'b10;
      drive.op_data = {ops[0], 48'($urandom)};
    end
    else if (count == 1) begin
      drive.op_valid = 2'b01;
      drive.op_data = {48'($urandom), ops[0]};
    end
  endfunction

endclass
