// In-order queue of one hart: up to two pushes and one pop a cycle, with its op_ready bit
module hart_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 45,
  parameter int TAG_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [1:0]            push,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [TAG_WIDTH-1:0]  head_tag,
  output logic                  op_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int FILL_WIDTH = COUNT_WIDTH + 2;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [FILL_WIDTH-1:0] FILL_LIMIT = FILL_WIDTH'(DEPTH);

  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0]   count;
  logic [POINTER_WIDTH-1:0] head_plus_one;
  logic [POINTER_WIDTH-1:0] tail_plus_one;
  logic [POINTER_WIDTH-1:0] tail_plus_two;
  logic [POINTER_WIDTH-1:0] second_position;
  logic [WIDTH-1:0]         entry [DEPTH];

  // Pointer arithmetic, wrapping at DEPTH
  assign head_plus_one = (head == LAST_ENTRY) ? '0 : head + 1'b1;
  assign tail_plus_one = (tail == LAST_ENTRY) ? '0 : tail + 1'b1;
  assign tail_plus_two = (tail_plus_one == LAST_ENTRY) ? '0 : tail_plus_one + 1'b1;

  // Slot 1 lands behind slot 0 when both are for this queue
  assign second_position = push[0] ? tail_plus_one : tail;

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             write_first;
    logic             write_second;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write_first = push[0] && (tail == POINTER_WIDTH'(index));
    assign write_second = push[1] && (second_position == POINTER_WIDTH'(index));

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write_first || write_second),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_first ? push_data[0] : push_data[1];
    end

    assign entry[index] = stored;
  end

  assign head_valid = (count != '0);
  assign head_data = entry[head];

  // Registered copy of the head's top bits
  // The issue choice reads only these bits, so it does not wait for the head pointer's entry mux.
  logic                 head_from_push;
  logic [TAG_WIDTH-1:0] push_tag;
  logic [TAG_WIDTH-1:0] tag_after_head;

  assign head_from_push = (count == '0) || ((count == COUNT_WIDTH'(1)) && pop);
  assign push_tag = push[0] ? push_data[0][WIDTH-1 -: TAG_WIDTH] : push_data[1][WIDTH-1 -: TAG_WIDTH];
  assign tag_after_head = entry[head_plus_one][WIDTH-1 -: TAG_WIDTH];

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_tag <= push_tag;
    end else if (pop) begin
      head_tag <= tag_after_head;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head_plus_one;
      end
      if (push[0] && push[1]) begin
        tail <= tail_plus_two;
      end else if (push[0] || push[1]) begin
        tail <= tail_plus_one;
      end
      count <= count + COUNT_WIDTH'(push[0]) + COUNT_WIDTH'(push[1]) - COUNT_WIDTH'(pop);
    end
  end

  // op_ready for the next cycle
  // The queue must take this edge's pushes, two ops the core may send now if op_ready is set,
  // and two more in the next cycle: count + pushes - pop + (op_ready ? 2 : 0) + 2 <= DEPTH.
  logic [FILL_WIDTH-1:0] fill_after_push;
  logic [FILL_WIDTH-1:0] fill_reserved;
  logic                  ready_if_pop;
  logic                  ready_if_hold;

  assign fill_after_push = FILL_WIDTH'(count) + FILL_WIDTH'(push[0]) + FILL_WIDTH'(push[1]);
  assign fill_reserved = fill_after_push + (op_ready ? FILL_WIDTH'(4) : FILL_WIDTH'(2));
  assign ready_if_pop = (fill_reserved <= FILL_LIMIT + 1'b1);
  assign ready_if_hold = (fill_reserved <= FILL_LIMIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= pop ? ready_if_pop : ready_if_hold;
    end
  end

endmodule
