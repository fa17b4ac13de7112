// Self-checking top-level testbench of lompoc_dae
module lompoc_tb;
  import lompoc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and reset
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5 scan_clk = ~scan_clk;

  // Core ports
  logic [1:0]   core_op_valid      [CORES];
  logic [95:0]  core_op_data       [CORES];
  logic [7:0]   core_op_ready      [CORES];
  logic         core_issue_valid   [CORES];
  logic [47:0]  core_issue_op      [CORES];
  logic [127:0] core_issue_operand [CORES];
  logic         core_issue_ready   [CORES];
  logic         core_branch_valid  [CORES];
  logic [1:0]   core_branch_hart   [CORES];
  logic         core_branch_taken  [CORES];
  logic         core_store_valid   [CORES];
  logic [1:0]   core_store_hart    [CORES];
  logic [127:0] core_store_data    [CORES];
  logic         core_store_ready   [CORES];
  logic         core_value_valid   [CORES];
  logic [1:0]   core_value_hart    [CORES];
  logic [63:0]  core_value_data    [CORES];

  // L2 port
  logic         l2_req_valid;
  logic [1:0]   l2_req_kind;
  logic [8:0]   l2_req_tag;
  logic [35:0]  l2_req_addr;
  logic [15:0]  l2_req_mask;
  logic [127:0] l2_req_data;
  logic         l2_req_ready = 1'b0;
  logic         l2_resp_valid = 1'b0;
  logic [1:0]   l2_resp_kind = '0;
  logic [8:0]   l2_resp_tag = '0;
  logic [127:0] l2_resp_data = '0;
  logic         l2_resp_ready;
  logic [19:0]  scan_out;

  initial
    for (int c = 0; c < CORES; c++) begin
      core_op_valid[c] = '0;
      core_op_data[c] = '0;
      core_issue_ready[c] = 1'b0;
      core_store_valid[c] = 1'b0;
      core_store_hart[c] = '0;
      core_store_data[c] = '0;
      core_value_valid[c] = 1'b0;
      core_value_hart[c] = '0;
      core_value_data[c] = '0;
    end

  lompoc_dae dut (
    .core0_op_valid      (core_op_valid[0]),
    .core0_op_data       (core_op_data[0]),
    .core0_op_ready      (core_op_ready[0]),
    .core0_issue_valid   (core_issue_valid[0]),
    .core0_issue_op      (core_issue_op[0]),
    .core0_issue_operand (core_issue_operand[0]),
    .core0_issue_ready   (core_issue_ready[0]),
    .core0_branch_valid  (core_branch_valid[0]),
    .core0_branch_hart   (core_branch_hart[0]),
    .core0_branch_taken  (core_branch_taken[0]),
    .core0_store_valid   (core_store_valid[0]),
    .core0_store_hart    (core_store_hart[0]),
    .core0_store_data    (core_store_data[0]),
    .core0_store_ready   (core_store_ready[0]),
    .core0_value_valid   (core_value_valid[0]),
    .core0_value_hart    (core_value_hart[0]),
    .core0_value_data    (core_value_data[0]),
    .core1_op_valid      (core_op_valid[1]),
    .core1_op_data       (core_op_data[1]),
    .core1_op_ready      (core_op_ready[1]),
    .core1_issue_valid   (core_issue_valid[1]),
    .core1_issue_op      (core_issue_op[1]),
    .core1_issue_operand (core_issue_operand[1]),
    .core1_issue_ready   (core_issue_ready[1]),
    .core1_branch_valid  (core_branch_valid[1]),
    .core1_branch_hart   (core_branch_hart[1]),
    .core1_branch_taken  (core_branch_taken[1]),
    .core1_store_valid   (core_store_valid[1]),
    .core1_store_hart    (core_store_hart[1]),
    .core1_store_data    (core_store_data[1]),
    .core1_store_ready   (core_store_ready[1]),
    .core1_value_valid   (core_value_valid[1]),
    .core1_value_hart    (core_value_hart[1]),
    .core1_value_data    (core_value_data[1]),
    .core2_op_valid      (core_op_valid[2]),
    .core2_op_data       (core_op_data[2]),
    .core2_op_ready      (core_op_ready[2]),
    .core2_issue_valid   (core_issue_valid[2]),
    .core2_issue_op      (core_issue_op[2]),
    .core2_issue_operand (core_issue_operand[2]),
    .core2_issue_ready   (core_issue_ready[2]),
    .core2_branch_valid  (core_branch_valid[2]),
    .core2_branch_hart   (core_branch_hart[2]),
    .core2_branch_taken  (core_branch_taken[2]),
    .core2_store_valid   (core_store_valid[2]),
    .core2_store_hart    (core_store_hart[2]),
    .core2_store_data    (core_store_data[2]),
    .core2_store_ready   (core_store_ready[2]),
    .core2_value_valid   (core_value_valid[2]),
    .core2_value_hart    (core_value_hart[2]),
    .core2_value_data    (core_value_data[2]),
    .core3_op_valid      (core_op_valid[3]),
    .core3_op_data       (core_op_data[3]),
    .core3_op_ready      (core_op_ready[3]),
    .core3_issue_valid   (core_issue_valid[3]),
    .core3_issue_op      (core_issue_op[3]),
    .core3_issue_operand (core_issue_operand[3]),
    .core3_issue_ready   (core_issue_ready[3]),
    .core3_branch_valid  (core_branch_valid[3]),
    .core3_branch_hart   (core_branch_hart[3]),
    .core3_branch_taken  (core_branch_taken[3]),
    .core3_store_valid   (core_store_valid[3]),
    .core3_store_hart    (core_store_hart[3]),
    .core3_store_data    (core_store_data[3]),
    .core3_store_ready   (core_store_ready[3]),
    .core3_value_valid   (core_value_valid[3]),
    .core3_value_hart    (core_value_hart[3]),
    .core3_value_data    (core_value_data[3]),
    .l2_req_valid        (l2_req_valid),
    .l2_req_kind         (l2_req_kind),
    .l2_req_tag          (l2_req_tag),
    .l2_req_addr         (l2_req_addr),
    .l2_req_mask         (l2_req_mask),
    .l2_req_data         (l2_req_data),
    .l2_req_ready        (l2_req_ready),
    .l2_resp_valid       (l2_resp_valid),
    .l2_resp_kind        (l2_resp_kind),
    .l2_resp_tag         (l2_resp_tag),
    .l2_resp_data        (l2_resp_data),
    .l2_resp_ready       (l2_resp_ready),
    .clk                 (clk),
    .scan_clk            (scan_clk),
    .rst_n               (rst_n),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (20'd0),
    .scan_out            (scan_out)
  );

  // Bench models
  lompoc_reference  scoreboard;
  lompoc_generator  generator;
  lompoc_core_model cores [CORES];
  lompoc_l2_model   l2;
  bit               models_built = 1'b0;

  string  test_name = "workload";
  string  later_tests = "";
  longint test_start = 0;
  longint cycle_limit = 20000;
  bit     reset_hold = 1'b1;
  int     reset_cycles = 0;
  int     release_cycles = 0;
  int     reset_low = RESET_LOW_MIN;
  int     peer_wait = 0;
  int     short_pulses = 0;
  bit     reset_known = 1'b0;
  bit     active = 1'b0;
  int     exec_depth = EXEC_QUEUE_DEPTH;
  longint last_progress = 0;
  longint progress_cycle = 0;
  longint store_four_way = 0;
  bit     stalls_done = 1'b0;
  lompoc_grant_spacing core_branch_spacing;
  bit     store_share_check = 1'b0;
  int     store_share_worst = 0;
  int     store_share_spans = 0;
  bit     store_share_open = 1'b0;
  longint store_share_taken [CORES];

  // One queue watched against the op_ready rule while its head waits
  bit     watch_on = 1'b0;
  int     watch_core;
  int     watch_queue;
  int     watch_depth;
  int     watch_count;
  int     watch_intake;
  bit     watch_ready;
  int     watch_cycles;
  int     watch_double;

  // Store ops seen on the cores' op ports since the reset test last cleared the count
  int     store_ops_sent = 0;

  // Every model acts at the falling edge: it sees the outputs of the current
  // cycle and drives inputs that the block samples at the next rising edge.
  always @(negedge clk)
    if (models_built)
      step();

  function automatic void step();
    core_outputs_t core_seen;
    core_inputs_t  core_drive;
    l2_outputs_t   l2_seen;
    l2_inputs_t    l2_drive;
    int            transfers;

    bench_cycle++;

    // Reset of the block, the cores' execute side and the L2 side, all in one cycle
    if (reset_hold) begin
      if (rst_n) begin
        for (int c = 0; c < CORES; c++)
          cores[c].reset();
        l2.reset();
        scoreboard.clear();
        reset_cycles = 0;
      end
      rst_n = 1'b0;
      reset_cycles++;
      release_cycles = 0;
    end
    else begin
      if (!rst_n && reset_known)
        check_pulse();
      rst_n = 1'b1;
      release_cycles++;
    end
    active = rst_n && release_cycles > peer_wait;

    check_reset_outputs();

    transfers = 0;
    for (int c = 0; c < CORES; c++) begin
      core_seen.op_ready = core_op_ready[c];
      core_seen.issue_valid = core_issue_valid[c];
      core_seen.issue_op = core_issue_op[c];
      core_seen.issue_operand = core_issue_operand[c];
      core_seen.branch_valid = core_branch_valid[c];
      core_seen.branch_hart = core_branch_hart[c];
      core_seen.branch_taken = core_branch_taken[c];
      core_seen.store_ready = core_store_ready[c];
      core_drive = '0;
      if (active)
        core_drive = cores[c].step(core_seen);
      check_op_rule(c, core_seen.op_ready, core_drive);
      core_op_valid[c] = core_drive.op_valid;
      core_op_data[c] = core_drive.op_data;
      core_issue_ready[c] = core_drive.issue_ready;
      core_store_valid[c] = core_drive.store_valid;
      core_store_hart[c] = core_drive.store_hart;
      core_store_data[c] = core_drive.store_data;
      core_value_valid[c] = core_drive.value_valid;
      core_value_hart[c] = core_drive.value_hart;
      core_value_data[c] = core_drive.value_data;
      if (active && cores[c].store_transfer_now)
        transfers++;
    end
    if (transfers == CORES)
      store_four_way++;
    if (active)
      for (int c = 0; c < CORES; c++)
        if (core_branch_valid[c])
          core_branch_spacing.note(c);
    if (store_share_check)
      check_store_share();

    l2_seen.req_valid = l2_req_valid;
    l2_seen.req_kind = l2_req_kind;
    l2_seen.req_tag = l2_req_tag;
    l2_seen.req_addr = l2_req_addr;
    l2_seen.req_mask = l2_req_mask;
    l2_seen.req_data = l2_req_data;
    l2_seen.resp_ready = l2_resp_ready;
    l2_drive = '0;
    if (active)
      l2_drive = l2.step(l2_seen);
    l2_req_ready = l2_drive.req_ready;
    l2_resp_valid = l2_drive.resp_valid;
    l2_resp_kind = l2_drive.resp_kind;
    l2_resp_tag = l2_drive.resp_tag;
    l2_resp_data = l2_drive.resp_data;

    // Watchdogs
    if (scoreboard.progress != last_progress || scoreboard.drained() || !active) begin
      last_progress = scoreboard.progress;
      progress_cycle = longint'(bench_cycle);
    end
    else if (longint'(bench_cycle) - progress_cycle > 2000)
      fail($sformatf("no progress for 2000 cycles: %s", scoreboard.pending_report()));
    if (longint'(bench_cycle) - test_start > cycle_limit)
      fail($sformatf("watchdog: test %s ran past %0d cycles: %s", test_name, cycle_limit, scoreboard.pending_report()));

    if (error_count > 0) begin
      $display("BENCH FAIL: test %s stopped at cycle %0d after %0d error(s)", test_name, bench_cycle, error_count);
      $finish;
    end
  endfunction

  // Through each span of cycles in which all four cores offer store data, the
  // round robin of the macro write port over partitions keeps their counts together
  function automatic void check_store_share();
    longint low;
    longint high;
    for (int c = 0; c < CORES; c++)
      if (!core_store_valid[c]) begin
        store_share_open = 1'b0;
        return;
      end
    if (!store_share_open) begin
      store_share_open = 1'b1;
      store_share_spans++;
      for (int c = 0; c < CORES; c++)
        store_share_taken[c] = 0;
    end
    for (int c = 0; c < CORES; c++)
      if (cores[c].store_transfer_now)
        store_share_taken[c]++;
    low = store_share_taken[0];
    high = store_share_taken[0];
    for (int c = 1; c < CORES; c++) begin
      if (store_share_taken[c] < low)
        low = store_share_taken[c];
      if (store_share_taken[c] > high)
        high = store_share_taken[c];
    end
    if (int'(high - low) > store_share_worst)
      store_share_worst = int'(high - low);
  endfunction

  // The block's state takes its reset values at the third edge of a low rst_n and
  // keeps them to the second edge after rst_n is sampled high. Valid and ready
  // outputs come from flops, so they are 0 from the fourth cycle of the pulse to the
  // third cycle after it. l2_resp_ready is the top's registered reset and moves
  // one cycle earlier. Cycles are counted from the first with rst_n low.
  function automatic void check_reset_outputs();
    int  since_fall = rst_n ? reset_cycles + release_cycles : reset_cycles;
    bit  quiet = since_fall >= 4 && (!rst_n || release_cycles <= 3);
    bit  response_closed = since_fall >= 3 && (!rst_n || release_cycles <= 2);
    if (response_closed)
      reset_known = 1'b1;
    if (reset_known && l2_resp_ready !== !response_closed)
      fail($sformatf("l2_resp_ready is %b in cycle %0d of a reset of %0d cycles (%0d after rst_n rose)", l2_resp_ready,
                     since_fall, rst_n ? reset_cycles : 0, rst_n ? release_cycles : 0));
    if (quiet) begin
      for (int c = 0; c < CORES; c++)
        if (core_op_ready[c] != '0 || core_issue_valid[c] || core_branch_valid[c] || core_store_ready[c])
          fail($sformatf("core %0d port active in reset: op_ready %b issue_valid %b branch_valid %b store_ready %b",
                         c, core_op_ready[c], core_issue_valid[c], core_branch_valid[c], core_store_ready[c]));
      if (l2_req_valid)
        fail("l2_req_valid is 1 in reset");
    end
    if (rst_n && release_cycles == 4)
      for (int c = 0; c < CORES; c++)
        if (core_op_ready[c] !== 8'hFF)
          fail($sformatf("core %0d op_ready is %b in the first cycle after reset, all ones expected", c, core_op_ready[c]));
  endfunction

  // The cluster must hold rst_n low for RESET_LOW_MIN cycles. A shorter pulse is
  // reported here and fails the run at its end, so that the run still shows what
  // the block did with it.
  function automatic void check_pulse();
    if (reset_cycles < RESET_LOW_MIN) begin
      short_pulses++;
      $display("rst_n low for %0d cycle(s) at cycle %0d, the specification's minimum is %0d",
               reset_cycles, bench_cycle, RESET_LOW_MIN);
    end
  endfunction

  // The core may send ops for a queue only in a cycle in which its op_ready bit is 1
  function automatic void check_op_rule(int c, logic [7:0] op_ready, core_inputs_t drive);
    int sent [8];
    for (int q = 0; q < 8; q++)
      sent[q] = 0;
    for (int slot = 0; slot < 2; slot++)
      if (drive.op_valid[slot]) begin
        logic [47:0] op = drive.op_data[48*slot +: 48];
        int q = op[47] ? HARTS_PER_CORE + int'(op[46:45]) : int'(op[46:45]);
        sent[q]++;
        if (op[47] && (int'(op[44:41]) == OP_STORE || int'(op[44:41]) == OP_STORE_POST))
          store_ops_sent++;
        if (op_ready[q] !== 1'b1)
          fail($sformatf("core %0d sent op %h for queue %0d while its op_ready bit was %b", c, op, q, op_ready[q]));
      end
    if (watch_on && c == watch_core)
      watch_step(op_ready[watch_queue], sent[watch_queue]);
  endfunction

  // The watched queue neither pops nor takes ops from elsewhere, so its op_ready bit
  // follows the rule from the ops that the core sent
  function automatic void watch_step(logic ready, int sent);
    if (watch_cycles > 0 && ready !== watch_ready)
      fail($sformatf("core %0d op_ready[%0d] is %b in watched cycle %0d, the rule gives %b (queue %0d, intake %0d)",
                     watch_core, watch_queue, ready, watch_cycles, watch_ready, watch_count, watch_intake));
    if (ready && sent == 2)
      watch_double++;
    watch_ready = scoreboard.op_ready_next(watch_count, watch_intake, 1'b0, ready, watch_depth);
    watch_count += watch_intake;
    watch_intake = sent;
    watch_cycles++;
    if (watch_count + watch_intake > watch_depth)
      fail($sformatf("core %0d queue %0d of depth %0d was given %0d ops while its head waited",
                     watch_core, watch_queue, watch_depth, watch_count + watch_intake));
  endfunction

  // Test sequencing; the tasks below act at rising edges, between the models' steps

  task automatic cycles(longint count);
    repeat (int'(count)) @(posedge clk);
  endtask

  task automatic enter_reset(int length);
    reset_hold = 1'b1;
    do
      @(posedge clk);
    while (rst_n);
    while (reset_cycles < length)
      @(posedge clk);
  endtask

  task automatic leave_reset();
    reset_hold = 1'b0;
    do
      @(posedge clk);
    while (!active);
  endtask

  function automatic bit all_quiet();
    if (!scoreboard.drained() || !l2.idle())
      return 1'b0;
    for (int c = 0; c < CORES; c++)
      if (!cores[c].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(string phase, int limit);
    int waited = 0;
    while (!all_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited == limit)
        fail($sformatf("%s not finished after %0d cycles: %s", phase, limit, scoreboard.pending_report()));
    end
  endtask

  task automatic read_config(logic [15:0] address, logic [63:0] expected, bit at_least = 1'b0);
    scoreboard.expect_answer(address, expected, at_least);
    l2.config_read(address);
    wait_answers();
  endtask

  task automatic wait_answers();
    int waited = 0;
    while (scoreboard.expected_answers.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == 200)
        fail("configuration read not answered within 200 cycles");
    end
  endtask

  task automatic check_counters();
    read_config(CONFIG_LOAD_REQUESTS, scoreboard.load_request_count);
    read_config(CONFIG_STORE_REQUESTS, scoreboard.store_request_count);
    read_config(CONFIG_DROPPED, scoreboard.dropped_count);
    read_config(CONFIG_WAIT_ENTRIES, scoreboard.wait_entries_floor, 1'b1);
  endtask

  task automatic finish_run(int limit = 4000);
    int credit_min = 1 << 30;
    wait_drained("program", limit);
    check_counters();
    cycles(24);
    if (!all_quiet())
      fail($sformatf("activity after the end of the program: %s", scoreboard.pending_report()));
    for (int c = 0; c < CORES; c++)
      if (cores[c].store_credit_min < credit_min)
        credit_min = cores[c].store_credit_min;
    if (credit_min < (1 << 30))
      $display("shortest time from a store op to its store-data op's issue: %0d cycles (bound at least %0d)",
               credit_min, STORE_CREDIT_CYCLES);
    if (short_pulses > 0)
      fail($sformatf("%0d rst_n pulse(s) shorter than the specification's %0d cycles", short_pulses, RESET_LOW_MIN));
    $display("checked in %0d cycles: %0d load requests, %0d store requests, %0d returns; longest store drain %0d cycles",
             bench_cycle, scoreboard.load_requests_total, scoreboard.store_requests_total, l2.returns,
             scoreboard.store_drain_max);
    if (later_tests != "")
      return;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s)", error_count);
    $finish;
  endtask

  function automatic void check_bound(string name, real value, real limit, bit at_most);
    string bound = at_most ? "at most" : "at least";
    if (at_most ? value > limit : value < limit)
      fail($sformatf("%s is %0.3f, bound %s %0.3f", name, value, bound, limit));
    else
      $display("%s: %0.3f (bound %s %0.3f)", name, value, bound, limit);
  endfunction

  function automatic void configure_cores(int op_percent, int issue_percent, int store_low, int store_high,
                                          int value_low, int value_high);
    for (int c = 0; c < CORES; c++) begin
      cores[c].op_percent = op_percent;
      cores[c].issue_ready_percent = issue_percent;
      cores[c].store_delay_min = store_low;
      cores[c].store_delay_max = store_high;
      cores[c].value_delay_min = value_low;
      cores[c].value_delay_max = value_high;
    end
  endfunction

  function automatic statement_mix_t full_mix();
    statement_mix_t mix;
    mix.load = 8;
    mix.load_post = 4;
    mix.store = 5;
    mix.store_post = 2;
    mix.same_line_load = 4;
    mix.value = 4;
    mix.alu = 5;
    mix.branch = 4;
    mix.reserved = 1;
    mix.plain = 3;
    mix.far_load = 1;
    return mix;
  endfunction

  function automatic void config_registers(int g);
    for (int r = 0; r < 8; r++)
      l2.config_write(16'(g * 8 + r), generator.config_register_value(g, r));
  endfunction

  // Sixteen harts stream loads; then one hart streams alone
  task automatic test_workload();
    longint start;
    longint window_start;
    longint loads;
    longint returns;
    longint switches;
    longint issued;
    longint window = 1200;
    real    load_rate;
    real    return_rate;
    real    hart_rate;

    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      for (int i = 0; i < 120; i++)
        if (g % 2 == 1)
          generator.load_post(g, 0, 32'd16);
        else
          generator.load(g, 1, 32'(i * 16));
    end
    leave_reset();
    start = longint'(bench_cycle);

    cycles(300);
    window_start = longint'(bench_cycle);
    loads = l2.load_requests;
    returns = l2.returns;
    switches = l2.return_switches;
    scoreboard.load_spacing.start();
    cycles(window);
    for (int g = 0; g < HARTS; g++)
      if (scoreboard.expected_loads[g].size() == 0)
        fail($sformatf("hart %0d ran out of loads inside the measurement window", g));
    // Round robin over partitions and over the harts of each gives every hart
    // exactly one load in sixteen while all of them have loads waiting
    scoreboard.load_spacing.stop(15);
    load_rate = real'(l2.load_requests - loads) / window;
    return_rate = real'(l2.returns - returns) / window;
    $display("steady window: cycles %0d to %0d (%0.1f ns to %0.1f ns)", window_start, window_start + window,
             window_start * period_ns, (window_start + window) * period_ns);
    $display("FIGURE load_requests_per_cycle %0.4f", load_rate);
    $display("FIGURE returns_per_cycle %0.4f", return_rate);
    $display("FIGURE steady_start_ns %0.1f", window_start * period_ns);
    $display("FIGURE steady_end_ns %0.1f", (window_start + window) * period_ns);
    check_bound("returns to another core in the next cycle", real'(l2.return_switches - switches), window / 4, 1'b0);
    wait_drained("sixteen-hart stream", 3000);

    for (int i = 0; i < 500; i++)
      generator.load_post(0, 0, 32'd16);
    cycles(100);
    issued = cores[0].issues[0];
    cycles(300);
    hart_rate = real'(cores[0].issues[0] - issued) / 300;
    $display("FIGURE exec_ops_per_cycle_hart0 %0.4f", hart_rate);
    wait_drained("one-hart stream", 2000);
    $display("FIGURE cycles %0d", longint'(bench_cycle) - start);
    finish_run();
  endtask

  // Hart 0 reads, modifies and writes 8-byte words while fifteen harts stream loads
  task automatic test_read_modify_write();
    longint loads;
    longint own;
    longint window = 1000;
    real    others;

    generator.init_registers(0);
    for (int i = 0; i < 40; i++) begin
      generator.load(0, 0, 32'(i * 8));
      generator.store(0, 0, 32'(i * 8), 3);
    end
    for (int g = 1; g < HARTS; g++) begin
      generator.init_registers(g);
      for (int i = 0; i < 120; i++)
        generator.load(g, 1, 32'(i * 16));
    end
    cores[0].store_delay_min = 4;
    cores[0].store_delay_max = 8;
    leave_reset();

    cycles(200);
    loads = scoreboard.load_requests_total;
    own = longint'(scoreboard.loads_seen[0]);
    cycles(window);
    for (int g = 1; g < HARTS; g++)
      if (scoreboard.expected_loads[g].size() == 0)
        fail($sformatf("hart %0d ran out of loads inside the measurement window", g));
    others = real'((scoreboard.load_requests_total - loads) - (longint'(scoreboard.loads_seen[0]) - own)) / window;
    $display("read-modify-write hart: %0d loads, %0d stores in the window", longint'(scoreboard.loads_seen[0]) - own,
             scoreboard.stores_seen[0]);
    // Without the wait buffer the fifteen harts get about 0.1; with it they lose only the
    // read-modify-write hart's own share of the port and the cycles that its full wait buffer holds A2
    check_bound("load requests a cycle of the fifteen streaming harts", others, 0.9, 1'b0);
    finish_run();
  endtask

  // Execute strand V1, V2, D, U; access strand S, L (same line), R1, R2
  function automatic void review_case(int g, logic [31:0] offset);
    logic [63:0] first = sext($urandom);
    logic [63:0] second = sext($urandom);
    logic [63:0] line_start;
    scoreboard.emit_exec(g, EXEC_VALUE, {64'd0, first});
    scoreboard.emit_exec(g, EXEC_VALUE, {64'd0, second});
    scoreboard.emit_exec(g, EXEC_STORE_DATA, generator.store_data(g));
    scoreboard.emit_exec(g, EXEC_LOAD_USE);
    line_start = scoreboard.read_register(g, 0) + sext(offset);
    line_start[3:0] = 4'd0;
    scoreboard.emit_access(g, OP_STORE, 0, 0, $urandom_range(7), offset);
    scoreboard.emit_access(g, OP_LOAD, 0, 0, 0, 32'(line_start - scoreboard.read_register(g, 0)) + 32'($urandom_range(15)));
    scoreboard.emit_access(g, OP_RECV, 4, 0, 0, 0);
    scoreboard.emit_access(g, OP_RECV, 5, 0, 0, 0);
    generator.branch(g, 0, 4, first[31:0]);
    generator.branch(g, 0, 5, second[31:0]);
  endfunction

  // Values, stores and same-line loads interleaved, with the review's deadlock case
  // on four harts and then on all sixteen
  task automatic test_value_store_order();
    int directed [4] = '{0, 5, 10, 15};
    statement_mix_t mix;

    mix = full_mix();
    mix.value = 10;
    mix.store = 8;
    mix.same_line_load = 10;
    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      if (g % 5 != 0)
        repeat (60)
          generator.random_statement(g, mix);
    end
    foreach (directed[i])
      for (int repeat_index = 0; repeat_index < 12; repeat_index++)
        review_case(directed[i], 32'(repeat_index * 64));
    configure_cores(100, 100, 3, 12, 6, 20);
    leave_reset();
    wait_drained("four-hart program", 4000);

    // The same case on all sixteen harts at once against slow value lanes. The
    // wait buffer fills and holds the memory path, and only the register path,
    // which keeps running, can deliver the receives that free the values.
    for (int g = 0; g < HARTS; g++)
      for (int repeat_index = 0; repeat_index < 5; repeat_index++)
        review_case(g, 32'h8000 + 32'(repeat_index * 64));
    scoreboard.wait_entries_floor += 80;
    configure_cores(100, 100, 3, 12, 30, 60);
    wait_drained("review case on sixteen harts", 6000);
    $display("review case on sixteen harts, five times each, finished by cycle %0d", bench_cycle);
    finish_run();
  endtask

  // Back-to-back value ops against slow lanes
  task automatic test_value_burst();
    logic [63:0] data;
    int loads;
    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      loads = 0;
      for (int k = 0; k < 16; k++)
        scoreboard.emit_exec(g, EXEC_VALUE, {64'd0, (k % 4 == 3) ? generator.value_for(g, 1) : sext($urandom)});
      for (int k = 0; k < 16; k++) begin
        data = scoreboard.value_history[g][k];
        if (k % 4 == 3) begin
          scoreboard.emit_access(g, OP_RECV, 1, 0, 0, 0);
          scoreboard.emit_access(g, OP_LOAD, 0, 1, 0, 32'(k));
          loads++;
        end
        else begin
          scoreboard.emit_access(g, OP_RECV, 4 + k % 4, 0, 0, 0);
          generator.branch(g, ($urandom_range(1) == 1) ? 0 : $urandom_range(7), 4 + k % 4, data[31:0]);
        end
      end
      repeat (loads)
        scoreboard.emit_exec(g, EXEC_LOAD_USE);
    end
    configure_cores(100, 100, 1, 3, 20, 40);
    leave_reset();
    finish_run();
  endtask

  // Resets of reset_low cycles in mid-traffic, with the cores and the L2 following
  // rst_n itself. The first falls with loads outstanding and is followed by stray
  // responses. Each of the next three falls in the cycle after a core sent a store op,
  // while store-data credits wait unused, so that stores and credits are on their way
  // when the block clears. None of them may take an entry or give a credit afterwards.
  task automatic test_reset();
    statement_mix_t mix = full_mix();
    statement_mix_t store_mix = full_mix();
    logic [8:0] stray_tag = '0;
    longint strays;
    int waited;

    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      repeat (100)
        generator.random_statement(g, mix);
    end
    configure_cores(100, 90, 2, 20, 2, 20);
    leave_reset();
    cycles(120);
    l2.config_write(CONFIG_CONTROL, 64'd0);
    cycles(150);
    for (waited = 0; waited < 400 && scoreboard.outstanding < 2; waited++)
      @(posedge clk);

    for (int t = 511; t >= 0; t--)
      if (scoreboard.tag_busy[t])
        stray_tag = 9'(t);
    if (scoreboard.outstanding < 2)
      fail("the reset did not fall in mid-traffic");
    $display("reset of %0d cycle(s) at cycle %0d with %0d loads outstanding", reset_low, bench_cycle,
             scoreboard.outstanding);

    enter_reset(reset_low);
    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      repeat (40)
        generator.random_statement(g, mix);
    end
    // Responses that name no outstanding load, one of them for the first slot after reset
    l2.send(RESP_LOAD, stray_tag, {$urandom, $urandom, $urandom, $urandom});
    strays = 1;
    if (stray_tag != 9'd0) begin
      l2.send(RESP_LOAD, 9'd0, {$urandom, $urandom, $urandom, $urandom});
      strays++;
    end
    l2.send(RESP_RESERVED, 9'($urandom), {$urandom, $urandom, $urandom, $urandom});
    strays++;
    scoreboard.dropped_count = strays;
    leave_reset();

    read_config(CONFIG_CONTROL, 64'd1);
    read_config(CONFIG_IDENT, IDENT_VALUE);
    wait_drained("program after the first reset", 4000);
    check_counters();

    // Stores on their way to the access unit
    store_mix.store = 10;
    store_mix.store_post = 3;
    store_mix.same_line_load = 6;
    store_mix.far_load = 0;
    for (int round = 0; round < 4; round++) begin
      for (int g = 0; g < HARTS; g++) begin
        generator.init_registers(g);
        repeat (60)
          generator.random_statement(g, store_mix);
      end
      if (round == 3)
        break;

      // The register writes of the set-up share the register slot of A0 and take about 200 cycles
      cycles($urandom_range(220, 280));

      // The lanes stop taking ops, so store-data credits stand unused at the reset
      for (int c = 0; c < CORES; c++)
        cores[c].issue_stall = 1'b1;
      cycles(20);
      store_ops_sent = 0;
      for (waited = 0; waited < 200 && store_ops_sent == 0; waited++)
        @(posedge clk);
      if (store_ops_sent == 0)
        fail("no store op was sent in the cycle before the reset");
      $display("reset of %0d cycle(s) at cycle %0d, after a cycle with %0d store op(s) sent; %0d stores not yet at the L2",
               reset_low, bench_cycle, store_ops_sent, stores_in_flight());
      enter_reset(reset_low);
      for (int c = 0; c < CORES; c++)
        cores[c].issue_stall = 1'b0;
      leave_reset();
    end
    finish_run();
  endtask

  // Store ops that the cores have sent and whose requests the L2 has not yet taken
  function automatic int stores_in_flight();
    int count = 0;
    for (int g = 0; g < HARTS; g++)
      count += scoreboard.stores_emitted[g] - scoreboard.stores_seen[g]
             - count_unsent_stores(g);
    return count;
  endfunction

  function automatic int count_unsent_stores(int g);
    int count = 0;
    foreach (scoreboard.access_stream[g][i])
      if (int'(scoreboard.access_stream[g][i][44:41]) == OP_STORE || int'(scoreboard.access_stream[g][i][44:41]) == OP_STORE_POST)
        count++;
    return count;
  endfunction

  // A stray load response with the tag of a hart's next load, taken at the edge at which
  // that load enters the request register or one to three edges before it. The tags of
  // the two same-edge cases differ in every bit.
  task automatic test_tag_meet();
    configure_cores(100, 100, 1, 3, 1, 3);
    l2.ready_percent = 100;
    l2.blocked = 1'b0;
    meet_case(2, 1, 0, 0);
    meet_case(1, 2, SLOTS - 1, 0);
    meet_case(3, 3, 0, 1);
    meet_case(0, 1, 0, 2);
    meet_case(3, 0, 0, 3);
    finish_run();
  endtask

  // The request register is not visible, so its edge is found from the port. A first pass
  // without the stray measures the cycles from the load op to its request, and a second
  // pass from the same reset places the stray by that count and checks that the request
  // came as measured.
  task automatic meet_case(int core, int hart, int earlier_loads, int lead);
    int latency = 0;
    meet_pass(core, hart, earlier_loads, -1, latency);
    meet_pass(core, hart, earlier_loads, lead, latency);
  endtask

  // One pass from reset; with a negative lead it sends no stray and sets the latency
  task automatic meet_pass(int core, int hart, int earlier_loads, int lead, inout int latency);
    int g = core * HARTS_PER_CORE + hart;
    logic [8:0] tag = {2'(core), 2'(hart), 5'(earlier_loads)};
    logic [127:0] stray;
    longint op_cycle;
    longint stray_cycle;
    longint request_cycle;
    int waited = 0;

    enter_reset(RESET_LOW_MIN);
    leave_reset();

    // Base register and earlier loads, then an idle block
    generator.alu(g, 7, 0, 0, 32'(generator.base_value(g, 0)));
    for (int n = 0; n < earlier_loads; n++)
      generator.load(g, 0, 32'(n * 16));
    wait_drained("loads ahead of the tag meet", 500);
    cycles(20);

    // Load and its load-use op, both on the core port in the next cycle
    generator.load(g, 0, 32'(earlier_loads * 16));
    stray = ~l2.read_line(scoreboard.expected_loads[g][0].line);
    @(posedge clk);
    op_cycle = longint'(bench_cycle);
    if (scoreboard.access_stream[g].size() > 0 || scoreboard.exec_stream[g].size() > 0)
      fail($sformatf("core %0d did not send hart %0d's load and its load-use op in one cycle", core, hart));
    stray_cycle = op_cycle + longint'(latency) - 1 - longint'(lead);
    if (lead >= 0 && stray_cycle <= op_cycle)
      fail($sformatf("load op to request takes %0d cycles, too few to place a stray %0d cycles early", latency, lead));

    // Stray on the response port, then the request
    while (scoreboard.loads_seen[g] == earlier_loads && waited < 100) begin
      if (lead >= 0 && longint'(bench_cycle) + 1 == stray_cycle) begin
        if (!l2.idle())
          fail("the L2 model has a response queued ahead of the stray");
        l2.send(RESP_LOAD, tag, stray);
        scoreboard.dropped_count++;
      end
      @(posedge clk);
      waited++;
    end
    request_cycle = longint'(bench_cycle);
    if (scoreboard.loads_seen[g] == earlier_loads)
      fail($sformatf("hart %0d's load made no request within 100 cycles", g));
    if (!scoreboard.tag_busy[tag])
      fail($sformatf("hart %0d's load %0d did not carry tag %h", g, earlier_loads, tag));
    if (lead < 0)
      latency = int'(request_cycle - op_cycle);
    else begin
      if (request_cycle - op_cycle != longint'(latency))
        fail($sformatf("hart %0d's load reached the port %0d cycles after its op, %0d in the first pass",
                       g, request_cycle - op_cycle, latency));
      $display("tag %h: stray %h taken %0d edge(s) before its load entered the request register (op cycle %0d, request cycle %0d)",
               tag, stray, lead, op_cycle, request_cycle);
    end

    wait_drained("tag meet", 500);
    check_counters();
  endtask

  // A load response repeated after the block took it, with data that differs from the
  // answer in every bit. The answer freed the tag, so the repeat names no outstanding load:
  // it is dropped and counted, and becomes neither the load's data nor the data of a later
  // load in the same slot. On each core the repeat comes while the load-use op waits in the
  // queue with the data unread, in the cycle right after the answer or three cycles after it;
  // on one hart it comes after the load-use op freed the slot, before the hart's load 32
  // takes that slot.
  task automatic test_repeat_response();
    configure_cores(100, 100, 1, 3, 1, 3);
    l2.ready_percent = 100;
    l2.blocked = 1'b0;
    for (int c = 0; c < CORES; c++)
      repeat_unread(c, (c + 1) % HARTS_PER_CORE, (c % 2 == 0) ? 0 : 3);
    repeat_reused(1, 3);
    finish_run();
  endtask

  // Waits until the hart's load number index has been answered, and returns its tag and data
  task automatic wait_answer(int g, int index, output logic [8:0] tag, output logic [127:0] data);
    int waited = 0;
    while (scoreboard.loads_seen[g] <= index && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.loads_seen[g] <= index)
      fail($sformatf("hart %0d's load %0d made no request within 200 cycles", g, index));
    tag = {4'(g), 5'(index % SLOTS)};
    if (!scoreboard.tag_busy[tag] || scoreboard.tag_index[tag] != index)
      fail($sformatf("hart %0d's load %0d did not carry tag %h", g, index, tag));
    while (scoreboard.tag_busy[tag] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.tag_busy[tag])
      fail($sformatf("hart %0d's load %0d was not answered within 200 cycles", g, index));
    data = scoreboard.load_data[g][index];
  endtask

  // Sends the repeat of an answer that the block takes at the coming rising edge
  task automatic send_repeat(logic [8:0] tag, logic [127:0] data);
    if (!l2.idle())
      fail("the L2 model has a response queued ahead of the repeat");
    l2.send(RESP_LOAD, tag, ~data);
    scoreboard.dropped_count++;
  endtask

  task automatic repeat_unread(int core, int hart, int gap);
    int g = core * HARTS_PER_CORE + hart;
    logic [8:0] tag;
    logic [127:0] data;
    longint answer_cycle;

    enter_reset(RESET_LOW_MIN);
    leave_reset();
    generator.alu(g, 7, 0, 0, 32'(generator.base_value(g, 0)));
    wait_drained("base register of the repeat", 500);

    // Four plain ops fill the issue port, its skid entry and the read stage, so the
    // load-use op waits in the queue and its data in the macro
    cores[core].issue_stall = 1'b1;
    repeat (4)
      generator.plain(g);
    generator.load(g, 0, 32'($urandom_range(63) * 16));
    wait_answer(g, 0, tag, data);
    answer_cycle = longint'(bench_cycle);
    cycles(gap);
    send_repeat(tag, data);
    while (!l2.idle() && longint'(bench_cycle) < answer_cycle + 20)
      @(posedge clk);
    if (longint'(bench_cycle) != answer_cycle + longint'(gap) + 1)
      fail($sformatf("tag %h: the repeat was taken %0d cycle(s) after the answer, not %0d",
                     tag, longint'(bench_cycle) - answer_cycle, gap + 1));
    $display("tag %h: answer taken at cycle %0d, repeat %h taken %0d cycle(s) later, load-use op held in the queue",
             tag, answer_cycle, ~data, longint'(bench_cycle) - answer_cycle);
    cycles(16);
    if (scoreboard.load_uses_issued[g] != 0)
      fail($sformatf("hart %0d's load-use op issued while the lanes were stalled", g));
    cores[core].issue_stall = 1'b0;
    wait_drained("load-use op after the repeat", 500);
    check_counters();
  endtask

  task automatic repeat_reused(int core, int hart);
    int g = core * HARTS_PER_CORE + hart;
    logic [8:0] tag;
    logic [127:0] data;
    logic [8:0] later_tag;
    logic [127:0] later_data;

    enter_reset(RESET_LOW_MIN);
    leave_reset();
    generator.alu(g, 7, 0, 0, 32'(generator.base_value(g, 0)));
    for (int n = 0; n < SLOTS; n++)
      generator.load(g, 0, 32'(n * 16));
    wait_answer(g, 0, tag, data);
    wait_drained("loads of every slot", 2000);
    send_repeat(tag, data);
    $display("tag %h: repeat %h sent at cycle %0d after slot %0d was freed", tag, ~data, bench_cycle, tag[4:0]);
    cycles(16);
    generator.load(g, 0, 32'(SLOTS * 16));
    wait_answer(g, SLOTS, later_tag, later_data);
    if (later_tag != tag)
      fail($sformatf("hart %0d's load %0d took tag %h, not the repeat's %h", g, SLOTS, later_tag, tag));
    wait_drained("load in the repeated slot", 500);
    check_counters();
  endtask

  // Three cores stream post-increment loads while the fourth sends values
  task automatic test_receive_wait();
    logic [63:0] data;
    int receives = 100;
    int waited = 0;
    for (int g = 0; g < 12; g++) begin
      generator.init_registers(g);
      for (int i = 0; i < 120; i++)
        generator.load_post(g, 0, 32'd16);
    end
    generator.init_registers(12);
    for (int k = 0; k < receives; k++) begin
      data = sext($urandom);
      generator.value(12, 4, data);
      generator.branch(12, 0, 4, data[31:0]);
    end
    cores[3].value_delay_min = 1;
    cores[3].value_delay_max = 2;
    leave_reset();

    while (scoreboard.receive_waits < receives && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.receive_waits < receives)
      fail($sformatf("only %0d of %0d receives finished", scoreboard.receive_waits, receives));
    if (scoreboard.expected_loads[0].size() == 0)
      fail("the load streams ended before the receives");
    // Up to eight older ops of the hart sit in its partition's receive queue,
    // and each waits at most one round of the four partitions and the turn bit.
    check_bound("cycles from a value to its receive's branch outcome", scoreboard.receive_wait_max, 64, 1'b1);
    wait_drained("receive program", 3000);

    // Every hart streams branches, so the register slot of A0 rotates over
    // the partitions and over the harts of each
    for (int g = 13; g < HARTS; g++)
      generator.init_registers(g);
    wait_drained("register set-up", 500);
    for (int g = 0; g < HARTS; g++)
      repeat (100)
        generator.branch(g, $urandom_range(7), $urandom_range(7, 4), $urandom);
    cycles(80);
    core_branch_spacing.start();
    for (int c = 0; c < CORES; c++)
      cores[c].branch_spacing.start();
    cycles(1000);
    for (int g = 0; g < HARTS; g++)
      if (scoreboard.expected_branches[g].size() == 0)
        fail($sformatf("hart %0d ran out of branches inside the fairness window", g));
    core_branch_spacing.stop(3);
    for (int c = 0; c < CORES; c++)
      cores[c].branch_spacing.stop(3);
    finish_run();
  endtask

  // Execute-op rate of one hart at the queue depth, queues filled two ops a cycle
  // behind a waiting head, credits held back in every receive queue, and one hart
  // with every load-data slot taken
  task automatic test_exec_rate();
    longint alone;
    longint beside;
    longint streaming;
    longint held;
    longint window = 500;

    for (int i = 0; i < 1200; i++)
      generator.plain(0);

    // Hart 8 holds its queue full: V2 waits for R1, which sits behind 800 access ops
    generator.init_registers(8);
    scoreboard.emit_exec(8, EXEC_VALUE, {64'd0, sext($urandom)});
    repeat (800)
      generator.reserved(8);
    scoreboard.emit_access(8, OP_RECV, 4, 0, 0, 0);
    generator.value(8, 5, sext($urandom));
    repeat (40)
      generator.plain(8);
    for (int i = 0; i < 1200; i++)
      generator.plain(9);

    generator.init_registers(6);
    for (int i = 0; i < 700; i++)
      generator.load_post(6, 0, 32'd16);
    leave_reset();

    cycles(150);
    alone = cores[0].issues[0];
    beside = cores[2].issues[1];
    streaming = cores[1].issues[2];
    held = cores[2].ready_low[0];
    cycles(window);
    if (cores[2].ready_low[0] - held < window - 10)
      fail("hart 8's execute queue did not stay full through the window");
    $display("execute queue depth %0d", exec_depth);
    check_bound("plain ops a cycle, hart 0 alone", real'(cores[0].issues[0] - alone) / window, 0.99, 1'b0);
    check_bound("plain ops a cycle, hart 9 beside a full queue", real'(cores[2].issues[1] - beside) / window, 0.99, 1'b0);
    check_bound("load-use ops a cycle, hart 6 streaming loads", real'(cores[1].issues[2] - streaming) / window, 0.99, 1'b0);
    wait_drained("single streams", 3000);

    // Hart 1 gets exactly one op a cycle. The rule keeps room for two ops in each
    // cycle, so this rate needs a depth of 5 or more.
    for (int i = 0; i < 700; i++)
      generator.plain(1);
    cores[0].flood_queue = 1;
    cores[0].flood_width = 1;
    cycles(100);
    alone = cores[0].issues[1];
    cycles(window);
    check_bound("plain ops a cycle, hart 1 sent one op a cycle", real'(cores[0].issues[1] - alone) / window, 0.99, 1'b0);
    wait_drained("one-op stream", 1000);
    cores[0].flood_queue = -1;
    cores[0].flood_width = 2;

    // All sixteen harts stream plain ops, so each core's issue rotates over its harts
    for (int g = 0; g < HARTS; g++)
      repeat (300)
        generator.plain(g);
    cycles(40);
    for (int c = 0; c < CORES; c++)
      cores[c].issue_spacing.start();
    cycles(800);
    for (int g = 0; g < HARTS; g++)
      if (scoreboard.expected_issues[g].size() == 0)
        fail($sformatf("hart %0d ran out of plain ops inside the fairness window", g));
    for (int c = 0; c < CORES; c++)
      cores[c].issue_spacing.stop(3);
    wait_drained("plain streams", 3000);

    // One hart's loads and three harts' branches leave a receive queue together,
    // two entries a cycle, so credits back up; then every hart must stream alone again
    for (int c = 0; c < CORES; c++) begin
      for (int h = 0; h < HARTS_PER_CORE; h++)
        generator.init_registers(c * HARTS_PER_CORE + h);
      for (int round = 0; round < HARTS_PER_CORE; round++) begin
        for (int h = 0; h < HARTS_PER_CORE; h++)
          for (int i = 0; i < 40; i++)
            if (h == round)
              generator.load(c * HARTS_PER_CORE + h, 1, 32'(i * 16));
            else
              generator.branch(c * HARTS_PER_CORE + h, $urandom_range(7), $urandom_range(7, 4), $urandom);
        wait_drained("loads beside branches", 2000);
      end
    end
    for (int c = 0; c < CORES; c++)
      for (int h = 0; h < HARTS_PER_CORE; h++)
        for (int lag = 1; lag <= 2; lag++)
          credit_backlog(c, h, lag);
    for (int g = 0; g < HARTS; g++)
      stream_alone(g);
    $display("every hart streamed alone at one load a cycle after the double-free bursts");

    flood_queue(1, 1);
    flood_queue(2, HARTS_PER_CORE + 3);
    slot_exhaustion(12);
    finish_run();
  endtask

  // From a cycle in which queue q of core c is empty, the core sends it two ops in every
  // cycle that op_ready allows, while the queue's head waits: a load-use op whose load
  // the L2 holds back, or a RECV whose value the lanes hold back. Every op must still
  // issue or execute once and in order.
  task automatic flood_queue(int c, int q);
    int g = c * HARTS_PER_CORE + q % HARTS_PER_CORE;
    bit access = q >= HARTS_PER_CORE;
    int depth = access ? ACCESS_QUEUE_DEPTH : exec_depth;
    logic [63:0] data = sext($urandom);

    // Register writes leave no trace at the ports, so the queue gets time to empty after them
    generator.init_registers(g);
    wait_drained("registers", 500);
    cycles(20);
    if (core_op_ready[c][q] !== 1'b1)
      fail($sformatf("core %0d queue %0d does not take ops before the flood", c, q));
    if (access) begin
      cores[c].value_delay_min = 150;
      cores[c].value_delay_max = 160;
      scoreboard.emit_exec(g, EXEC_VALUE, {64'd0, data});
      scoreboard.emit_access(g, OP_RECV, 4, 0, 0, 0);
      repeat (4 * depth)
        generator.branch(g, $urandom_range(7), 4, $urandom_range(1) == 1 ? data[31:0] : $urandom);
    end
    else begin
      l2.blocked = 1'b1;
      generator.load(g, 1, 32'd0);
      repeat (4 * depth)
        generator.plain(g);
    end
    cores[c].flood_queue = q;
    watch_core = c;
    watch_queue = q;
    watch_depth = depth;
    watch_count = 0;
    watch_intake = 0;
    watch_cycles = 0;
    watch_double = 0;
    watch_on = 1'b1;
    cycles(100);
    watch_on = 1'b0;
    $display("core %0d queue %0d (depth %0d) took %0d ops while its head waited, %0d cycles with two ops",
             c, q, depth, watch_count + watch_intake, watch_double);
    if (watch_double < 2)
      fail($sformatf("core %0d sent two ops a cycle to queue %0d in only %0d cycles", c, q, watch_double));
    if (core_op_ready[c][q] !== 1'b0)
      fail($sformatf("core %0d queue %0d still takes ops after 100 cycles of a waiting head", c, q));
    l2.blocked = 1'b0;
    wait_drained("flooded queue", 1000);
    cores[c].flood_queue = -1;
    cores[c].value_delay_min = 1;
    cores[c].value_delay_max = 3;
  endtask

  // Hart h of core c fills the receive queue with its register writes, held by a stream of
  // configuration writes, beside one load of each other hart, held by a blocked request channel.
  // The channel opens lag cycles after the last configuration packet, so that both A0 slots take
  // this queue's entries in the same cycles. The surplus credits wait in the pending counts, and
  // hart h's count climbs to 4 or more while the round robin returns the other harts' credits first.
  // The stream_alone runs after all cases find any credit that never came back.
  task automatic credit_backlog(int c, int h, int lag);
    int first = c * HARTS_PER_CORE;
    int target = ((c + 1) % CORES) * HARTS_PER_CORE;
    logic [63:0] value;

    for (int k = 0; k < HARTS_PER_CORE; k++)
      generator.init_registers(first + k);
    for (int k = 0; k < 3; k++)
      generator.init_registers(target + k);
    wait_drained("registers", 500);
    cycles(20);

    // Three loads of another core fill the request register and A2, so the memory slot holds
    l2.blocked = 1'b1;
    for (int k = 0; k < 3; k++)
      generator.load(target + k, 1, 32'(k * 16));
    cycles(20);

    // Register 7 of hart target is not read by anything in flight
    for (int w = 0; w < 60; w++) begin
      value = {$urandom, $urandom};
      l2.config_write(16'(target * 8 + 7), value);
    end
    scoreboard.set_register(target, 7, value);
    cycles(6);

    for (int k = 0; k < HARTS_PER_CORE; k++)
      if (k == h)
        for (int i = 0; i < RECEIVE_DEPTH - HARTS_PER_CORE + 1; i++)
          generator.alu(first + k, 0, 4 + i % 4, 4 + i % 4, 32'(i));
      else
        generator.load(first + k, 1, 32'd0);
    while (l2.packets.size() > 0)
      @(posedge clk);
    cycles(lag);
    l2.blocked = 1'b0;
    wait_drained("credit backlog", 1000);
  endtask

  // Hart g takes all 32 load-data slots before its first load-use op can issue: the
  // store behind the loads must reach A2 for its data op, which stands ahead of the
  // first load-use op. Load 32 then waits for the slot of load 0, which the slot rule
  // places after that load-use op.
  task automatic slot_exhaustion(int g);
    generator.init_registers(g);
    wait_drained("registers", 500);
    scoreboard.slot_order_check = 1'b1;
    for (int n = 0; n < SLOTS; n++)
      scoreboard.emit_access(g, OP_LOAD, $urandom_range(7), 1, 0, 32'(n * 16));
    generator.store(g, 2, 32'd0, 3);
    for (int n = SLOTS; n < SLOTS + 40; n++) begin
      scoreboard.emit_exec(g, EXEC_LOAD_USE);
      scoreboard.emit_access(g, OP_LOAD, $urandom_range(7), 1, 0, 32'(n * 16));
    end
    repeat (SLOTS)
      scoreboard.emit_exec(g, EXEC_LOAD_USE);
    wait_drained("slot exhaustion", 2000);
    scoreboard.slot_order_check = 1'b0;
    check_bound($sformatf("hart %0d loads outstanding before their load-use ops", g),
                real'(scoreboard.slots_in_use_max[g]), SLOTS, 1'b0);
  endtask

  // One hart streams loads with the rest of the block idle; it needs every op credit of its partition back
  task automatic stream_alone(int g);
    longint loads;
    for (int i = 0; i < 170; i++)
      generator.load_post(g, 0, 32'd16);
    cycles(60);
    loads = scoreboard.loads_seen[g];
    cycles(100);
    if (scoreboard.expected_loads[g].size() == 0)
      fail($sformatf("hart %0d ran out of loads inside its window", g));
    if (scoreboard.loads_seen[g] - loads < 99)
      fail($sformatf("hart %0d alone sent %0d loads in 100 cycles, at least 99 expected", g,
                     scoreboard.loads_seen[g] - loads));
    wait_drained("single-hart stream", 1000);
  endtask

  // All four partitions send store data in the same cycles
  task automatic test_store_data_bus();
    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      for (int i = 0; i < 40; i++)
        generator.store(g, 0, 32'(i * 16), $urandom_range(7));
      generator.load(g, 0, 32'd0);
    end
    for (int c = 0; c < CORES; c++)
      cores[c].store_batch = 32;
    leave_reset();
    store_share_check = 1'b1;
    wait_drained("stores", 4000);
    store_share_check = 1'b0;
    check_bound("cycles with store data from all four cores", real'(store_four_way), 8, 1'b0);
    check_bound("spans in which all four cores offer store data", real'(store_share_spans), 8, 1'b0);
    check_bound("store lines taken in one span, most minus fewest over the cores", real'(store_share_worst), 2, 1'b1);
    finish_run();
  endtask

  // Random readiness on every channel, with long stalls
  task automatic test_backpressure();
    statement_mix_t mix = full_mix();
    int core;
    for (int g = 0; g < HARTS; g++) begin
      generator.init_registers(g);
      repeat (70)
        generator.random_statement(g, mix);
    end
    configure_cores(70, 50, 0, 25, 0, 25);
    l2.ready_percent = 60;
    leave_reset();
    fork
      while (!stalls_done) begin
        core = $urandom_range(CORES - 1);
        cycles(110);
        cores[core].issue_stall = 1'b1;
        l2.blocked = 1'b1;
        cycles(40);
        cores[core].issue_stall = 1'b0;
        l2.blocked = 1'b0;
      end
    join_none
    wait_drained("program", 8000);
    stalls_done = 1'b1;

    // Memory ops held in A2 by a slow L2 while the same harts' register ops pass them
    for (int g = 0; g < HARTS; g++)
      repeat (6)
        high_base_round(g);
    configure_cores(100, 100, 1, 6, 5, 20);
    l2.ready_percent = 30;
    wait_drained("held post-increments", 8000);
    finish_run();
  endtask

  // Post-increments on a base with its high word set (bit 43 among them), checked
  // through later addresses and through branches on the shifted-down high bits
  function automatic void high_base_round(int g);
    logic [31:0] high = ($urandom & 32'h7FFF_F003) | 32'h0000_0800;
    logic [63:0] data = {($urandom & 32'h7FFF_FFFF) | 32'h0000_0800, $urandom};
    generator.alu(g, 6, 0, 0, high);
    repeat (3)
      generator.load_post(g, 0, 32'd16);
    generator.store(g, 0, 32'd32, 3, 1'b1);
    generator.load_post(g, 0, 32'hFFFF_FFF0);
    generator.alu(g, 5, 4, 0, 32'd32);
    generator.branch(g, 0, 4, 32'(scoreboard.read_register(g, 4)));
    generator.branch(g, 0, 4, 32'(scoreboard.read_register(g, 4)) ^ 32'h0000_0800);
    generator.value(g, 5, data);
    generator.alu(g, 0, 0, 0, 32'd64);
    generator.load(g, 0, 32'd8);
    generator.load_post(g, 0, 32'd16);
    generator.alu(g, 5, 6, 5, 32'd32);
    generator.branch(g, 0, 6, 32'(scoreboard.read_register(g, 6)));
    generator.alu(g, 5, 7, 0, 32'd40);
    generator.branch(g, 0, 7, 32'(scoreboard.read_register(g, 7)));
  endfunction

  // Stores alone, then one store among fifteen harts streaming loads, then stores
  // that find the low entries held by stores whose data is late
  task automatic test_store_drain();
    int stores = 10;
    int waited = 0;

    // With the request register free an ordinary drain goes at once. Every other
    // store is followed by a load of the hart to another line, which passes it.
    generator.init_registers(15);
    for (int i = 0; i < 8; i++) begin
      repeat (30)
        generator.reserved(15);
      generator.store(15, 0, 32'(i * 64), 3);
      if (i % 2 == 1)
        generator.load(15, 0, 32'(i * 64 + 32));
    end
    cores[3].store_delay_min = 1;
    cores[3].store_delay_max = 2;
    leave_reset();
    wait_drained("stores alone", 1000);
    check_bound("cycles from store data to its L2 request in an idle block", scoreboard.store_drain_max, 12, 1'b1);

    scoreboard.store_drain_max = 0;
    scoreboard.drain_floor_check = 1'b1;
    for (int g = 0; g < 15; g++) begin
      generator.init_registers(g);
      for (int i = 0; i < 150; i++)
        generator.load(g, 1, 32'(i * 16));
    end
    for (int i = 0; i < stores; i++) begin
      repeat (30)
        generator.reserved(15);
      generator.store(15, 0, 32'(i * 64 + 4096), 3);
    end

    while (scoreboard.stores_seen[15] < stores + 8 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.expected_loads[0].size() == 0)
      fail("the load streams ended before the last store");
    // Sixteen cycles of waiting with its data present, plus the path into the data macros and out to the port
    check_bound("cycles from store data to its L2 request", scoreboard.store_drain_max, 40, 1'b1);
    wait_drained("loads and one store", 3000);

    // Hart 8 adds one store whose data comes late each step, so the step's store
    // of hart 15 takes entry 1, then 2, up to 18, and must wait out its sixteen
    // cycles behind the loads. Both harts spend 40 register-slot ops a step.
    scoreboard.store_drain_max = 0;
    for (int g = 0; g < 8; g++)
      for (int i = 0; i < 250; i++)
        generator.load(g, 1, 32'(i * 16 + 8192));
    generator.init_registers(8);
    cores[2].store_delay_min = 1800;
    cores[2].store_delay_max = 1850;
    for (int step = 0; step < 18; step++) begin
      generator.store(8, 2, 32'(step * 16), 3);
      repeat (40)
        generator.reserved(8);
      repeat (20)
        generator.reserved(15);
      generator.store(15, 0, 32'(step * 64 + 8192), $urandom_range(7));
      repeat (20)
        generator.reserved(15);
    end
    while (scoreboard.stores_seen[15] < stores + 26 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.stores_seen[8] > 0)
      fail("the stores that hold the low entries drained before hart 15's last store");
    if (scoreboard.expected_loads[1].size() == 0)
      fail("the load streams ended before hart 15's last store");
    check_bound("cycles from store data to its L2 request, entries 1 to 18", scoreboard.store_drain_max, 40, 1'b1);
    check_bound("stores judged against the sixteen-cycle floor", scoreboard.drain_floor_checks, 26, 1'b0);
    finish_run(6000);
  endtask

  // Configuration packets, a read while the request channel is blocked, and the counters
  task automatic test_config();
    statement_mix_t mix = full_mix();
    logic [63:0] marker;
    longint loads = 0;
    longint returns;

    leave_reset();
    read_config(CONFIG_CONTROL, 64'd1);
    read_config(CONFIG_IDENT, IDENT_VALUE);
    read_config(CONFIG_LOAD_REQUESTS, 64'd0);
    read_config(CONFIG_STORE_REQUESTS, 64'd0);
    read_config(CONFIG_DROPPED, 64'd0);
    read_config(CONFIG_WAIT_ENTRIES, 64'd0);
    read_config(16'h0005, 64'd0);
    read_config(16'h0102, 64'd0);
    read_config(16'h0200, 64'd0);
    read_config(16'hFFFF, 64'd0);

    // Address registers written through configuration packets, then used
    for (int g = 0; g < 15; g++)
      config_registers(g);
    cycles(200);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 60; i++)
        generator.load(g, $urandom_range(3), 32'(i * 16));
    for (int g = 4; g < 15; g++)
      repeat (30)
        generator.random_statement(g, mix);
    cycles(30);

    // Block the request channel behind loads; one read waits, a second is dropped
    for (int tries = 0; tries < 100 && l2.load_requests - loads < 3; tries++) begin
      loads = l2.load_requests;
      cycles(4);
    end
    if (l2.load_requests - loads < 3)
      fail("loads were not streaming when the request channel was to be blocked");
    l2.blocked = 1'b1;
    returns = l2.returns;
    cycles(12);
    scoreboard.expect_answer(CONFIG_CONTROL, 64'd1);
    l2.config_read(CONFIG_CONTROL);
    cycles(12);
    l2.config_read(CONFIG_IDENT);
    scoreboard.dropped_count++;
    marker = generator.base_value(15, 2);
    l2.config_write(16'(15 * 8 + 7), marker);
    scoreboard.set_register(15, 7, marker);
    cycles(30);
    if (l2.returns == returns)
      fail("no load response was taken while the request channel was blocked");
    l2.blocked = 1'b0;
    wait_answers();
    wait_drained("configured program", 3000);

    // Each load follows a store to its line whose data comes late, so it must wait
    for (int i = 0; i < 4; i++) begin
      generator.store(14, 0, 32'(i * 64), 3);
      if (!generator.same_line_load(14, 1'b1))
        $fatal(1, "bench program: no register reaches hart 14's store");
    end
    scoreboard.wait_entries_floor = 4;
    cores[3].store_delay_min = 30;
    cores[3].store_delay_max = 40;
    generator.load(15, 7, 32'd32);
    generator.branch(15, 0, 7, marker[31:0]);
    wait_drained("late store data", 1000);
    check_counters();

    // Counters stop while disabled and clear on a write
    l2.config_write(CONFIG_CONTROL, 64'd0);
    cycles(20);
    scoreboard.counters_enabled = 1'b0;
    for (int i = 0; i < 20; i++)
      generator.load(15, 7, 32'(i * 16));
    wait_drained("loads with counters off", 500);
    check_counters();
    read_config(CONFIG_CONTROL, 64'd0);
    l2.config_write(CONFIG_CONTROL, 64'd1);
    l2.config_write(CONFIG_LOAD_REQUESTS, {$urandom, $urandom});
    l2.config_write(CONFIG_STORE_REQUESTS, {$urandom, $urandom});
    l2.config_write(CONFIG_DROPPED, 64'd0);
    l2.config_write(CONFIG_WAIT_ENTRIES, 64'd1);
    cycles(20);
    scoreboard.counters_enabled = 1'b1;
    scoreboard.load_request_count = 0;
    scoreboard.store_request_count = 0;
    scoreboard.dropped_count = 0;
    scoreboard.wait_entries_floor = 0;
    read_config(CONFIG_WAIT_ENTRIES, 64'd0);
    for (int i = 0; i < 10; i++)
      generator.load(15, 7, 32'(i * 16));
    generator.store(15, 7, 32'd0, 4);
    finish_run();
  endtask

  // Random programs of every op with random readiness
  task automatic test_mixed();
    statement_mix_t mix = full_mix();
    for (int g = 0; g < 8; g++)
      config_registers(g);
    for (int g = 8; g < HARTS; g++)
      generator.init_registers(g);
    for (int g = 0; g < HARTS; g++)
      repeat (90)
        generator.random_statement(g, mix);
    configure_cores(85, 85, 0, 10, 0, 10);
    cores[2].slot1_percent = 50;
    l2.ready_percent = 85;
    for (int c = 0; c < CORES; c++)
      cores[c].sending = 1'b0;
    leave_reset();
    cycles(200);
    for (int c = 0; c < CORES; c++)
      cores[c].sending = 1'b1;
    finish_run();
  endtask

  function automatic void take_test_name();
    int comma = -1;
    for (int i = later_tests.len() - 1; i >= 0; i--)
      if (later_tests[i] == ",")
        comma = i;
    test_name = comma < 0 ? later_tests : later_tests.substr(0, comma - 1);
    later_tests = comma < 0 ? "" : later_tests.substr(comma + 1, later_tests.len() - 1);
  endfunction

  // A comma-separated list runs its tests in turn, each from a reset. The models keep
  // their knobs from one test to the next, so a later test sets the ones it relies on.
  initial begin
    int unsigned seed;
    later_tests = test_name;
    void'($value$plusargs("test=%s", later_tests));
    take_test_name();
    seed = 32'h1357_9BDF;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 33 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("reset_low=%d", reset_low));
    void'($value$plusargs("peer_wait=%d", peer_wait));
    void'($value$plusargs("exec_queue_depth=%d", exec_depth));

    scoreboard = new();
    generator = new(scoreboard);
    for (int c = 0; c < CORES; c++)
      cores[c] = new(c, scoreboard);
    l2 = new(scoreboard);
    core_branch_spacing = new("branch outcomes over the four partitions", CORES);
    models_built = 1'b1;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    enter_reset(10);
    forever begin
      case (test_name)
        "workload":          begin cycle_limit = 12000; test_workload(); end
        "read_modify_write": begin cycle_limit = 6000;  test_read_modify_write(); end
        "value_store_order": begin cycle_limit = 12000; test_value_store_order(); end
        "value_burst":       begin cycle_limit = 6000;  test_value_burst(); end
        "reset":             begin cycle_limit = 6000;  test_reset(); end
        "receive_wait":      begin cycle_limit = 9000;  test_receive_wait(); end
        "exec_rate":         begin cycle_limit = 24000; test_exec_rate(); end
        "store_data_bus":    begin cycle_limit = 6000;  test_store_data_bus(); end
        "backpressure":      begin cycle_limit = 20000; test_backpressure(); end
        "store_drain":       begin cycle_limit = 12000; test_store_drain(); end
        "config":            begin cycle_limit = 8000;  test_config(); end
        "tag_meet":          begin cycle_limit = 4000;  test_tag_meet(); end
        "repeat_response":   begin cycle_limit = 4000;  test_repeat_response(); end
        "mixed":             begin cycle_limit = 8000;  test_mixed(); end
        default: begin
          fail($sformatf("unknown test %s", test_name));
          @(posedge clk);
        end
      endcase

      take_test_name();
      enter_reset(10);
      test_start = longint'(bench_cycle);
      $display("test %s from cycle %0d", test_name, bench_cycle);
    end
  end

endmodule
