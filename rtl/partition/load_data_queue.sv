// Load data of the four harts, 32 slots each, held in two 128 x 64 macros addressed by {hart, slot}.
// A load takes the hart's next slot in order when it leaves for the access unit, and its return
// writes both macro halves and sets the slot's filled bit one cycle after the port register.
// The execute side reads the head slot once it is filled, and that read frees the slot.
module load_data_queue (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            unit_return_valid,
  input  logic [1:0]      unit_return_hart,
  input  logic [4:0]      unit_return_slot,
  input  logic [127:0]    unit_return_data,
  input  logic [3:0]      allocate,
  output logic [3:0]      slot_available,
  output logic [3:0][4:0] allocation_slot,
  input  logic [3:0]      pop,
  output logic [3:0]      head_filled,
  output logic [127:0]    read_data
);

  logic [3:0][4:0]  head_slot;
  logic [3:0][5:0]  slot_count;
  logic [3:0][31:0] filled;

  // Return port register
  logic         return_valid;
  logic [1:0]   return_hart;
  logic [4:0]   return_slot;
  logic [127:0] return_data;
  logic         return_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= unit_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_hart <= unit_return_hart;
    return_slot <= unit_return_slot;
  end

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (unit_return_valid),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= unit_return_data;
  end

  // Head read
  logic       read_enable;
  logic [1:0] read_hart;

  assign read_enable = |pop;

  always_comb begin
    read_hart = 2'd0;
    for (int hart = 1; hart < 4; hart++) begin
      if (pop[hart]) begin
        read_hart = 2'(hart);
      end
    end
  end

  // Data macros, low and high halves
  regfile_128x64 u_data_low (
    .clk          (clk),
    .write_enable (return_valid),
    .write_address({return_hart, return_slot}),
    .write_data   (return_data[63:0]),
    .read_enable  (read_enable),
    .read_address ({read_hart, head_slot[read_hart]}),
    .read_data    (read_data[63:0])
  );

  regfile_128x64 u_data_high (
    .clk          (clk),
    .write_enable (return_valid),
    .write_address({return_hart, return_slot}),
    .write_data   (return_data[127:64]),
    .read_enable  (read_enable),
    .read_address ({read_hart, head_slot[read_hart]}),
    .read_data    (read_data[127:64])
  );

  // Slot state of each hart
  for (genvar hart = 0; hart < 4; hart++) begin : g_hart
    logic [31:0] filled_set;
    logic [31:0] filled_clear;

    assign filled_set = (return_valid && (return_hart == 2'(hart))) ? (32'd1 << return_slot) : '0;
    assign filled_clear = pop[hart] ? (32'd1 << head_slot[hart]) : '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        allocation_slot[hart] <= '0;
        head_slot[hart] <= '0;
        slot_count[hart] <= '0;
        filled[hart] <= '0;
      end else begin
        if (allocate[hart]) begin
          allocation_slot[hart] <= allocation_slot[hart] + 5'd1;
        end
        if (pop[hart]) begin
          head_slot[hart] <= head_slot[hart] + 5'd1;
        end
        slot_count[hart] <= slot_count[hart] + 6'(allocate[hart]) - 6'(pop[hart]);
        filled[hart] <= (filled[hart] | filled_set) & ~filled_clear;
      end
    end

    assign slot_available[hart] = !slot_count[hart][5];

    // Filled bit of the head slot, registered for the issue choice
    logic [31:0] filled_after_set;
    logic [4:0]  head_after_pop;

    assign filled_after_set = filled[hart] | filled_set;
    assign head_after_pop = head_slot[hart] + 5'd1;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_filled[hart] <= 1'b0;
      end else begin
        head_filled[hart] <= pop[hart] ? filled_after_set[head_after_pop] : filled_after_set[head_slot[hart]];
      end
    end
  end

endmodule
