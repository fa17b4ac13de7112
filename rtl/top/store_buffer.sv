// Store buffer of 24 entries, with the line data in three 32x46 macros addressed by entry index.
// Each entry is linked to the previous store of its hart, so the oldest store of every hart is known
// without an age matrix, and only that entry may drain once its data is present. Store data from the
// partitions passes through two receive registers each into one macro write a cycle. A drain reads the
// macros in one cycle and offers the line to the request register in the next.
module store_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       check_hart,
  input  logic [35:0]      check_line,
  output logic [23:0]      check_match,
  output logic             free_valid,
  output logic [4:0]       free_index,
  input  logic             alloc_valid,
  input  logic [3:0]       alloc_hart,
  input  logic [35:0]      alloc_line,
  input  logic [15:0]      alloc_mask,
  output logic [3:0]       credit_valid,
  output logic [1:0]       credit_hart,
  output logic [4:0]       credit_index,
  input  logic [3:0]       data_valid,
  input  logic [3:0][4:0]  data_index,
  input  logic [3:0][127:0] data_line,
  output logic [3:0]       bus_credit,
  input  logic [23:0]      waited_on,
  output logic             drain_valid,
  output logic             drain_urgent,
  output logic [35:0]      drain_line,
  output logic [15:0]      drain_mask,
  output logic [127:0]     drain_data,
  input  logic             drain_grant,
  output logic [23:0]      freed
);

  localparam int ENTRIES = 24;

  // Entry state
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       present_q;
  logic [ENTRIES-1:0]       head_q;
  logic [ENTRIES-1:0][4:0]  age_q;
  logic [ENTRIES-1:0][3:0]  entry_hart;
  logic [ENTRIES-1:0][35:0] entry_line;
  logic [ENTRIES-1:0][15:0] entry_mask;
  logic [ENTRIES-1:0][4:0]  entry_previous;
  logic [ENTRIES-1:0]       alloc_entry;
  logic [ENTRIES-1:0]       free_entry;
  logic [ENTRIES-1:0]       free_below;
  logic [4:0]         count_q;

  // Hart chains
  logic [15:0]        nonempty_q;
  logic [15:0][4:0]   tail_q;
  logic               alloc_head;
  logic               free_valid_now;
  logic [3:0]         free_hart;
  logic               free_is_tail;

  // Receive registers
  logic [3:0]         first_valid_q;
  logic [3:0][4:0]    first_index;
  logic [3:0][127:0]  first_data;
  logic [3:0]         second_valid_q;
  logic [3:0][4:0]    second_index;
  logic [3:0][127:0]  second_data;
  logic [3:0]         source_valid;
  logic [1:0]         write_pointer_q;
  logic [1:0]         write_partition;
  logic               write_valid;
  logic [4:0]         write_index;
  logic [127:0]       write_line;
  logic [3:0]         write_first;
  logic [3:0]         write_second;
  logic [3:0]         first_to_second;
  logic [3:0]         first_open;
  logic [3:0]         bus_credit_q;

  // Drain
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] urgent_q;
  logic [ENTRIES-1:0] urgent_after;
  logic [ENTRIES-1:0] urgent_any;
  logic [ENTRIES-1:0] plain_after;
  logic [ENTRIES-1:0] chosen_first;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] pick_after;
  logic [ENTRIES-1:0] drain_after_q;
  logic [ENTRIES-1:0] drain_entry_q;
  logic [4:0]         pick_index;
  logic               pick_valid;
  logic [ENTRIES-1:0] pick_below;
  logic [3:0]         pick_hart;
  logic [35:0]        pick_line;
  logic [15:0]        pick_mask;
  logic               read_enable;
  logic               drain_valid_q;
  logic [4:0]         drain_index_q;
  logic [3:0]         drain_hart_q;
  logic [35:0]        drain_line_q;
  logic [15:0]        drain_mask_q;
  logic               drain_clk;
  logic [45:0]        data_low;
  logic [45:0]        data_middle;
  logic [45:0]        data_high;

  logic [3:0]         credit_valid_q;
  logic [1:0]         credit_hart_q;
  logic [4:0]         credit_index_q;

  // Same hart and line as the op in A2
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      check_match[e] = valid_q[e] && entry_hart[e] == check_hart && entry_line[e] == check_line;
    end
  end

  // Lowest free entry
  always_comb begin
    free_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_below = (ENTRIES'(1) << e) - ENTRIES'(1);
      free_entry[e] = !valid_q[e] && &(valid_q | ~free_below);
      if (free_entry[e]) begin
        free_index = free_index | 5'(e);
      end
    end
  end

  assign free_valid = !(&valid_q);
  assign alloc_entry = free_entry & {ENTRIES{alloc_valid}};

  // Entry fields, written once at allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  hart_q;
    logic [35:0] line_q;
    logic [15:0] mask_q;
    logic [4:0]  previous_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (alloc_entry[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hart_q <= alloc_hart;
      line_q <= alloc_line;
      mask_q <= alloc_mask;
      previous_q <= tail_q[alloc_hart];
    end

    assign entry_hart[e] = hart_q;
    assign entry_line[e] = line_q;
    assign entry_mask[e] = mask_q;
    assign entry_previous[e] = previous_q;
  end

  // Free on drain
  assign free_valid_now = drain_valid_q && drain_grant;
  assign free_hart = drain_hart_q;
  assign free_is_tail = tail_q[free_hart] == drain_index_q;

  assign freed = drain_entry_q & {ENTRIES{free_valid_now}};

  // A new entry heads its hart's chain when the hart has none, or its only one drains now
  assign alloc_head = !nonempty_q[alloc_hart] || (free_valid_now && tail_q[alloc_hart] == drain_index_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
    end else begin
      valid_q <= (valid_q & ~freed) | alloc_entry;
      count_q <= count_q + 5'(alloc_valid) - 5'(free_valid_now);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_entry[e]) begin
        head_q[e] <= alloc_head;
      end else if (free_valid_now && valid_q[e] && !head_q[e] && entry_previous[e] == drain_index_q) begin
        head_q[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_q <= '0;
    end else begin
      if (free_valid_now && free_is_tail) begin
        nonempty_q[free_hart] <= 1'b0;
      end
      if (alloc_valid) begin
        nonempty_q[alloc_hart] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      tail_q[alloc_hart] <= free_index;
    end
  end

  // Data present and its age
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_entry[e]) begin
        present_q[e] <= 1'b0;
        age_q[e] <= '0;
      end else begin
        if (write_valid && write_index == 5'(e)) begin
          present_q[e] <= 1'b1;
        end
        if (present_q[e] && age_q[e] != 5'd16) begin
          age_q[e] <= age_q[e] + 5'd1;
        end
      end
    end
  end

  // Store-data credit to the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        credit_valid_q[p] <= alloc_valid && alloc_hart[3:2] == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      credit_hart_q <= alloc_hart[1:0];
      credit_index_q <= free_index;
    end
  end

  assign credit_valid = credit_valid_q;
  assign credit_hart = credit_hart_q;
  assign credit_index = credit_index_q;

  // Receive registers, with the bus landing in the first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      source_valid[p] = first_valid_q[p] || second_valid_q[p];
    end
  end

  always_comb begin
    write_partition = write_pointer_q;
    for (int k = 3; k >= 0; k--) begin
      if (source_valid[write_pointer_q + 2'(k)]) begin
        write_partition = write_pointer_q + 2'(k);
      end
    end
  end

  assign write_valid = |source_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_second[p] = write_valid && write_partition == 2'(p) && second_valid_q[p];
      write_first[p] = write_valid && write_partition == 2'(p) && !second_valid_q[p];
      first_to_second[p] = first_valid_q[p] && !write_first[p] && (!second_valid_q[p] || write_second[p]);
      first_open[p] = !first_valid_q[p] || write_first[p] || first_to_second[p];
    end
  end

  assign write_index = second_valid_q[write_partition] ? second_index[write_partition] : first_index[write_partition];
  assign write_line = second_valid_q[write_partition] ? second_data[write_partition] : first_data[write_partition];

  for (genvar p = 0; p < 4; p++) begin : g_receive
    logic         first_clk;
    logic         second_clk;
    logic [4:0]   first_index_q;
    logic [127:0] first_data_q;
    logic [4:0]   second_index_q;
    logic [127:0] second_data_q;

    clock_gate u_first_gate (
      .clk        (clk),
      .enable     (first_open[p]),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    clock_gate u_second_gate (
      .clk        (clk),
      .enable     (first_to_second[p]),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_index_q <= data_index[p];
      first_data_q <= data_line[p];
    end

    always_ff @(posedge second_clk) begin
      second_index_q <= first_index_q;
      second_data_q <= first_data_q;
    end

    assign first_index[p] = first_index_q;
    assign first_data[p] = first_data_q;
    assign second_index[p] = second_index_q;
    assign second_data[p] = second_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= '0;
      second_valid_q <= '0;
      write_pointer_q <= '0;
      bus_credit_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (first_open[p]) begin
          first_valid_q[p] <= data_valid[p];
        end
      end
      second_valid_q <= (second_valid_q & ~write_second) | first_to_second;
      if (write_valid) begin
        write_pointer_q <= write_partition + 2'd1;
      end
      bus_credit_q <= write_first | write_second;
    end
  end

  assign bus_credit = bus_credit_q;

  // Data macros: bits [45:0], [91:46] and [127:92] of the line
  regfile_32x46 u_data_low (
    .clk          (clk),
    .write_enable (write_valid),
    .write_address(write_index),
    .write_data   (write_line[45:0]),
    .read_enable  (read_enable),
    .read_address (pick_index),
    .read_data    (data_low)
  );

  regfile_32x46 u_data_middle (
    .clk          (clk),
    .write_enable (write_valid),
    .write_address(write_index),
    .write_data   (write_line[91:46]),
    .read_enable  (read_enable),
    .read_address (pick_index),
    .read_data    (data_middle)
  );

  regfile_32x46 u_data_high (
    .clk          (clk),
    .write_enable (write_valid),
    .write_address(write_index),
    .write_data   ({10'd0, write_line[127:92]}),
    .read_enable  (read_enable),
    .read_address (pick_index),
    .read_data    (data_high)
  );

  // Urgent entries, registered so that the wait buffer stays off the drain choice
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      urgent_q[e] <= waited_on[e] || age_q[e] == 5'd16;
    end
  end

  // Drain choice among the oldest entries of each hart with data, urgent ones first.
  // The round robin keeps a mask of the entries after the last one read rather than a pointer, and
  // the four classes are formed side by side so that only one priority step follows them.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = valid_q[e] && head_q[e] && present_q[e] && !(drain_valid_q && drain_entry_q[e]);
    end
  end

  assign urgent_after = candidate & urgent_q & drain_after_q;
  assign urgent_any = candidate & urgent_q;
  assign plain_after = candidate & drain_after_q;

  always_comb begin
    if (|urgent_after) begin
      chosen_first = urgent_after;
    end else if (|urgent_any) begin
      chosen_first = urgent_any;
    end else if (|plain_after) begin
      chosen_first = plain_after;
    end else begin
      chosen_first = candidate;
    end
  end

  assign pick_valid = |candidate;

  always_comb begin
    pick_index = '0;
    pick_hart = '0;
    pick_line = '0;
    pick_mask = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_below = (ENTRIES'(1) << e) - ENTRIES'(1);
      pick_after[e] = |(chosen_first & pick_below);
      pick[e] = chosen_first[e] && !pick_after[e];
      if (pick[e]) begin
        pick_index = pick_index | 5'(e);
        pick_hart = pick_hart | entry_hart[e];
        pick_line = pick_line | entry_line[e];
        pick_mask = pick_mask | entry_mask[e];
      end
    end
  end

  assign read_enable = pick_valid && (!drain_valid_q || drain_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_after_q <= '0;
    end else begin
      if (read_enable) begin
        drain_valid_q <= 1'b1;
        drain_after_q <= pick_after;
      end else if (drain_grant) begin
        drain_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_index_q <= pick_index;
    drain_entry_q <= pick;
    drain_hart_q <= pick_hart;
    drain_line_q <= pick_line;
    drain_mask_q <= pick_mask;
  end

  // Drain offer
  assign drain_valid = drain_valid_q;
  assign drain_urgent = |(drain_entry_q & urgent_q) || count_q > 5'd20;
  assign drain_line = drain_line_q;
  assign drain_mask = drain_mask_q;
  assign drain_data = {data_high[35:0], data_middle, data_low};

endmodule
