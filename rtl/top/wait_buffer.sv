// Four-entry buffer for memory ops that cannot leave A2, kept in program order for each hart.
// A load records the store-buffer entries of its hart and line that it must wait for, and a bit is
// cleared when that entry drains. A store leaving for the store buffer adds its new entry to every
// younger waiting load of its hart and line. Only the oldest waiting op of a hart is offered.
module wait_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enter_valid,
  input  logic [3:0]  enter_hart,
  input  logic        enter_store,
  input  logic [4:0]  enter_slot,
  input  logic [35:0] enter_line,
  input  logic [15:0] enter_mask,
  input  logic [23:0] enter_match,
  output logic        full,
  output logic [15:0] hart_waiting,
  output logic [23:0] waited_on,
  output logic        load_valid,
  output logic [3:0]  load_hart,
  output logic [4:0]  load_slot,
  output logic [35:0] load_line,
  input  logic        load_leave,
  output logic        store_valid,
  output logic [3:0]  store_hart,
  output logic [35:0] store_line,
  output logic [15:0] store_mask,
  input  logic        store_leave,
  input  logic [4:0]  store_index,
  input  logic [23:0] freed
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]        valid_q;
  logic [DEPTH-1:0][3:0]   entry_hart;
  logic [DEPTH-1:0]        entry_store;
  logic [DEPTH-1:0][4:0]   entry_slot;
  logic [DEPTH-1:0][35:0]  entry_line;
  logic [DEPTH-1:0][15:0]  entry_mask;
  logic [DEPTH-1:0][23:0]  match_q;
  logic [DEPTH-1:0][DEPTH-1:0] ahead_q;

  logic [DEPTH-1:0] write_entry;
  logic [DEPTH-1:0] same_hart;
  logic [DEPTH-1:0] head_entry;
  logic [DEPTH-1:0] load_ready;
  logic [DEPTH-1:0] store_ready;
  logic [DEPTH-1:0] load_pick;
  logic [DEPTH-1:0] store_pick;
  logic [23:0]      store_bit;
  logic [DEPTH-1:0] stay;
  logic [15:0]      hart_waiting_next;
  logic [15:0]      hart_waiting_q;

  // Lowest free entry
  always_comb begin
    write_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        write_entry = '0;
        write_entry[i] = enter_valid;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  hart_q;
    logic        store_q;
    logic [4:0]  slot_q;
    logic [35:0] line_q;
    logic [15:0] mask_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_entry[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hart_q <= enter_hart;
      store_q <= enter_store;
      slot_q <= enter_slot;
      line_q <= enter_line;
      mask_q <= enter_mask;
    end

    assign entry_hart[i] = hart_q;
    assign entry_store[i] = store_q;
    assign entry_slot[i] = slot_q;
    assign entry_line[i] = line_q;
    assign entry_mask[i] = mask_q;
  end

  // Entries ahead of each entry, where a new entry is behind every valid one
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_entry[i]) begin
        ahead_q[i] <= valid_q;
      end else begin
        ahead_q[i] <= ahead_q[i] & ~write_entry;
      end
    end
  end

  // Oldest waiting op of each hart
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        same_hart[j] = entry_hart[j] == entry_hart[i];
      end
      head_entry[i] = valid_q[i] && !(|(ahead_q[i] & valid_q & same_hart));
      load_ready[i] = head_entry[i] && !entry_store[i] && match_q[i] == '0;
      store_ready[i] = head_entry[i] && entry_store[i];
    end
  end

  // Oldest ready load and oldest ready store
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_pick[i] = load_ready[i] && !(|(ahead_q[i] & load_ready));
      store_pick[i] = store_ready[i] && !(|(ahead_q[i] & store_ready));
    end
  end

  always_comb begin
    load_hart = '0;
    load_slot = '0;
    load_line = '0;
    store_hart = '0;
    store_line = '0;
    store_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (load_pick[i]) begin
        load_hart = load_hart | entry_hart[i];
        load_slot = load_slot | entry_slot[i];
        load_line = load_line | entry_line[i];
      end
      if (store_pick[i]) begin
        store_hart = store_hart | entry_hart[i];
        store_line = store_line | entry_line[i];
        store_mask = store_mask | entry_mask[i];
      end
    end
  end

  assign load_valid = |load_pick;
  assign store_valid = |store_pick;

  // Occupancy
  assign stay = valid_q & ~(load_pick & {DEPTH{load_leave}}) & ~(store_pick & {DEPTH{store_leave}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stay | write_entry;
    end
  end

  assign full = &valid_q;

  // Harts with an op here, kept in a flop because A0 reads it at the start of its choice
  always_comb begin
    hart_waiting_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (stay[i]) begin
        hart_waiting_next[entry_hart[i]] = 1'b1;
      end
    end
    if (enter_valid) begin
      hart_waiting_next[enter_hart] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hart_waiting_q <= '0;
    end else begin
      hart_waiting_q <= hart_waiting_next;
    end
  end

  assign hart_waiting = hart_waiting_q;

  always_comb begin
    waited_on = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid_q[i] && !entry_store[i]) begin
        waited_on = waited_on | match_q[i];
      end
    end
  end

  // Matched store-buffer entries
  always_comb begin
    store_bit = '0;
    store_bit[store_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_entry[i]) begin
        match_q[i] <= enter_match;
      end else if (store_leave && valid_q[i] && !entry_store[i] && entry_hart[i] == store_hart && entry_line[i] == store_line) begin
        match_q[i] <= (match_q[i] & ~freed) | store_bit;
      end else begin
        match_q[i] <= match_q[i] & ~freed;
      end
    end
  end

endmodule
