// Store data from the lanes to the access unit, tagged with its store-buffer index.
// Each hart keeps the indices of its store-data credits in arrival order. An issued store-data op
// uses up a credit, and the data that comes back later takes the index at the head of the hart's list.
// Data leaves under the two store-bus credits and waits in a two-entry buffer while none is free.
module store_forward (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         core_store_valid,
  input  logic [1:0]   core_store_hart,
  input  logic [127:0] core_store_data,
  output logic         core_store_ready,
  input  logic         unit_store_credit_valid,
  input  logic [1:0]   unit_store_credit_hart,
  input  logic [4:0]   unit_store_credit_index,
  input  logic         unit_store_bus_credit,
  output logic         unit_store_valid,
  output logic [4:0]   unit_store_index,
  output logic [127:0] unit_store_data,
  input  logic [3:0]   consume,
  output logic [3:0]   credit_available
);

  localparam int LIST_DEPTH = 24;
  localparam logic [4:0] LIST_LAST = 5'(LIST_DEPTH - 1);

  // Store-data credit port register
  logic       credit_valid;
  logic [1:0] credit_hart;
  logic [4:0] credit_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= unit_store_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_hart <= unit_store_credit_hart;
    credit_index <= unit_store_credit_index;
  end

  // Store data port register
  logic         arrival_valid;
  logic [1:0]   arrival_hart;
  logic [127:0] arrival_data;
  logic         arrival_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= core_store_valid && core_store_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrival_hart <= core_store_hart;
  end

  clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (core_store_valid && core_store_ready),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= core_store_data;
  end

  // Index lists, one per hart
  // The access unit's store buffer has 24 entries, so no list can hold more than 24 indices.
  logic [3:0][4:0] list_head_index;
  logic [3:0]      list_pop;

  for (genvar hart = 0; hart < 4; hart++) begin : g_hart
    logic [4:0] index_list [LIST_DEPTH];
    logic [4:0] head;
    logic [4:0] tail;
    logic [4:0] unused_count;
    logic       push;

    assign push = credit_valid && (credit_hart == 2'(hart));
    assign list_pop[hart] = arrival_valid && (arrival_hart == 2'(hart));

    always_ff @(posedge clk) begin
      if (push) begin
        index_list[tail] <= credit_index;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head <= '0;
        tail <= '0;
        unused_count <= '0;
      end else begin
        if (push) begin
          tail <= (tail == LIST_LAST) ? '0 : tail + 5'd1;
        end
        if (list_pop[hart]) begin
          head <= (head == LIST_LAST) ? '0 : head + 5'd1;
        end
        unused_count <= unused_count + 5'(push) - 5'(consume[hart]);
      end
    end

    assign list_head_index[hart] = index_list[head];
    assign credit_available[hart] = (unused_count != '0);
  end

  // Waiting buffer for data without a bus credit
  logic [1:0]   waiting_count;
  logic         waiting_head;
  logic         waiting_tail;
  logic [4:0]   waiting_index [2];
  logic [127:0] waiting_data [2];
  logic [1:0]   bus_credits;
  logic         bus_credit_return;
  logic         send;
  logic         send_waiting;
  logic         park;
  logic [4:0]   arrival_index;

  assign arrival_index = list_head_index[arrival_hart];
  assign waiting_tail = waiting_head ^ waiting_count[0];
  assign send = (bus_credits != 2'd0) && (arrival_valid || (waiting_count != 2'd0));
  assign send_waiting = send && (waiting_count != 2'd0);
  assign park = arrival_valid && !(send && !send_waiting);

  for (genvar entry = 0; entry < 2; entry++) begin : g_waiting
    logic         entry_clk;
    logic [4:0]   stored_index;
    logic [127:0] stored_data;

    clock_gate u_waiting_gate (
      .clk        (clk),
      .enable     (park && (waiting_tail == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_index <= arrival_index;
      stored_data <= arrival_data;
    end

    assign waiting_index[entry] = stored_index;
    assign waiting_data[entry] = stored_data;
  end

  // Bus credits and ready
  // core_store_ready assumes the core takes every ready cycle, so the waiting buffer never overflows.
  logic [1:0] waiting_count_next;

  assign waiting_count_next = waiting_count + 2'(park) - 2'(send_waiting);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_credit_return <= 1'b0;
      bus_credits <= 2'd2;
      waiting_count <= '0;
      waiting_head <= 1'b0;
      core_store_ready <= 1'b0;
    end else begin
      bus_credit_return <= unit_store_bus_credit;
      bus_credits <= bus_credits - 2'(send) + 2'(bus_credit_return);
      waiting_count <= waiting_count_next;
      waiting_head <= waiting_head ^ send_waiting;
      core_store_ready <= (3'(waiting_count_next) + 3'(core_store_ready)) <= 3'd1;
    end
  end

  // Store bus output register
  logic         output_clk;
  logic [4:0]   send_index;
  logic [127:0] send_data;

  assign send_index = send_waiting ? waiting_index[waiting_head] : arrival_index;
  assign send_data = send_waiting ? waiting_data[waiting_head] : arrival_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_store_valid <= 1'b0;
    end else begin
      unit_store_valid <= send;
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    unit_store_index <= send_index;
    unit_store_data <= send_data;
  end

endmodule
