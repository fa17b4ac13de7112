// A0 choice of one memory op and one register op from the sixteen hart heads.
// Each slot has its own round robin over the partitions and, inside each partition, over its harts.
// The register write port is shared by post-increment memory ops and writing register ops, so when the
// two picks would both write, only the kind whose turn it is goes ahead and the turn passes on each use.
// A pending configuration write keeps both kinds out, a hold from A2 stops only the memory slot, and a
// hart with an op in the wait buffer offers no memory op.
module access_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      head_valid,
  input  logic [15:0][3:0] head_code,
  input  logic             config_write_pending,
  input  logic [15:0]      hart_waiting,
  input  logic             hold,
  output logic             memory_valid,
  output logic [3:0]       memory_hart,
  output logic             memory_store,
  output logic             memory_post,
  output logic             register_valid,
  output logic [3:0]       register_hart,
  output logic [3:0]       register_code,
  output logic [15:0]      memory_pick,
  output logic [15:0]      register_pick,
  output logic [15:0]      take
);

  logic [3:0]  code;
  logic [15:0] is_memory;
  logic [15:0] is_store;
  logic [15:0] is_post;
  logic [15:0] is_writer;
  logic [15:0] memory_request;
  logic [15:0] register_request;
  logic        conflict;
  logic        post_turn_q;
  logic        hold_q;
  logic        memory_grant;
  logic        register_grant;

  logic [1:0]      memory_partition_pointer_q;
  logic [3:0][1:0] memory_hart_pointer_q;
  logic [3:0][3:0] memory_hart_choice;
  logic [3:0]      memory_partition_request;
  logic [3:0]      memory_partition_choice;

  logic [1:0]      register_partition_pointer_q;
  logic [3:0][1:0] register_hart_pointer_q;
  logic [3:0][3:0] register_hart_choice;
  logic [3:0]      register_partition_request;
  logic [3:0]      register_partition_choice;

  // First requester at or after the pointer, one-hot
  function automatic logic [3:0] rotate_pick(input logic [3:0] request, input logic [1:0] pointer);
    logic [1:0] index;
    rotate_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      index = pointer + 2'(k);
      if (request[index]) begin
        rotate_pick = '0;
        rotate_pick[index] = 1'b1;
      end
    end
  endfunction

  // Op classes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      code = head_code[i];
      is_memory[i] = code[3:2] == 2'd0;
      is_store[i] = code[1];
      is_post[i] = is_memory[i] && code[0];
      is_writer[i] = code == 4'd4 || code == 4'd6;
    end
  end

  assign memory_request = head_valid & is_memory & ~(is_post & {16{config_write_pending}}) & ~hart_waiting;
  assign register_request = head_valid & ~is_memory & ~(is_writer & {16{config_write_pending}});

  // Memory slot
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      memory_hart_choice[p] = rotate_pick(memory_request[4*p +: 4], memory_hart_pointer_q[p]);
      memory_partition_request[p] = |memory_request[4*p +: 4];
    end
    memory_partition_choice = rotate_pick(memory_partition_request, memory_partition_pointer_q);
    for (int p = 0; p < 4; p++) begin
      memory_pick[4*p +: 4] = memory_hart_choice[p] & {4{memory_partition_choice[p]}};
    end
  end

  // Register slot
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      register_hart_choice[p] = rotate_pick(register_request[4*p +: 4], register_hart_pointer_q[p]);
      register_partition_request[p] = |register_request[4*p +: 4];
    end
    register_partition_choice = rotate_pick(register_partition_request, register_partition_pointer_q);
    for (int p = 0; p < 4; p++) begin
      register_pick[4*p +: 4] = register_hart_choice[p] & {4{register_partition_choice[p]}};
    end
  end

  // Picked ops
  always_comb begin
    memory_hart = '0;
    register_hart = '0;
    register_code = '0;
    for (int i = 0; i < 16; i++) begin
      if (memory_pick[i]) begin
        memory_hart = memory_hart | 4'(i);
      end
      if (register_pick[i]) begin
        register_hart = register_hart | 4'(i);
        register_code = register_code | head_code[i];
      end
    end
  end

  assign memory_store = |(memory_pick & is_store);
  assign memory_post = |(memory_pick & is_post);

  // Write port turn, settled after both picks so that it stays off the pick path.
  // In a cycle after a hold the register op takes every conflict, so that a long hold cannot shut out a
  // writing register op. The hold is taken from a flop here because the live one arrives late from A2.
  assign conflict = memory_post && |(register_pick & is_writer);
  assign memory_valid = |memory_request && !(conflict && (!post_turn_q || hold_q));
  assign register_valid = |register_request && !(conflict && post_turn_q && !hold_q);

  assign memory_grant = memory_valid && !hold;
  assign register_grant = register_valid;
  assign take = (memory_pick & {16{memory_grant}}) | (register_pick & {16{register_grant}});

  // Pointers and turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_partition_pointer_q <= '0;
      memory_hart_pointer_q <= '0;
      register_partition_pointer_q <= '0;
      register_hart_pointer_q <= '0;
      post_turn_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
      if (memory_grant) begin
        memory_partition_pointer_q <= memory_hart[3:2] + 2'd1;
        memory_hart_pointer_q[memory_hart[3:2]] <= memory_hart[1:0] + 2'd1;
      end
      if (register_grant) begin
        register_partition_pointer_q <= register_hart[3:2] + 2'd1;
        register_hart_pointer_q[register_hart[3:2]] <= register_hart[1:0] + 2'd1;
      end
      if (memory_grant && memory_post) begin
        post_turn_q <= 1'b0;
      end else if (register_grant && |(register_pick & is_writer)) begin
        post_turn_q <= 1'b1;
      end
    end
  end

endmodule
