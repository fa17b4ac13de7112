// L2 side of the port: memory, fixed load latency and configuration packets

class lompoc_l2_model;

  lompoc_reference scoreboard;

  // Knobs
  int ready_percent;
  bit blocked;

  logic [127:0] memory [logic [35:0]];
  l2_pending_t  pending [$];
  l2_packet_t   packets [$];
  bit           presenting;
  l2_packet_t   current;
  bit           request_waiting;
  l2_outputs_t  held_request;

  // Statistics
  longint load_requests;
  longint returns;
  longint return_switches;
  int     last_return_core;
  longint last_return_cycle;
  bit     load_return_now;

  function new(lompoc_reference scoreboard);
    this.scoreboard = scoreboard;
    ready_percent = 100;
    blocked = 1'b0;
    load_requests = 0;
    returns = 0;
    return_switches = 0;
    last_return_core = -1;
    last_return_cycle = -2;
    load_return_now = 1'b0;
    reset();
  endfunction

  // The L2's side of the port is reset with the block and answers nothing accepted before
  function void reset();
    pending.delete();
    packets.delete();
    presenting = 1'b0;
    current = '0;
    request_waiting = 1'b0;
    held_request = '0;
  endfunction

  function bit idle();
    return pending.size() == 0 && packets.size() == 0 && !presenting;
  endfunction

  function logic [127:0] read_line(logic [35:0] line);
    if (memory.exists(line))
      return memory[line];
    return fresh_line(line);
  endfunction

  function void write_line(logic [35:0] line, logic [15:0] mask, logic [127:0] data);
    logic [127:0] contents = read_line(line);
    for (int b = 0; b < 16; b++)
      if (mask[b])
        contents[8*b +: 8] = data[8*b +: 8];
    memory[line] = contents;
  endfunction

  function void send(logic [1:0] kind, logic [8:0] tag, logic [127:0] data);
    l2_packet_t packet;
    packet.kind = kind;
    packet.tag = tag;
    packet.data = data;
    packet.load_data = 1'b0;
    packets.push_back(packet);
  endfunction

  // Only the address bits [15:0] and the write value [127:64] are defined; the rest is noise
  function void config_write(logic [15:0] address, logic [63:0] value);
    send(RESP_CONFIG_WRITE, 9'($urandom), {value, 16'($urandom), $urandom, address});
  endfunction

  function void config_read(logic [15:0] address);
    send(RESP_CONFIG_READ, 9'($urandom), {$urandom, $urandom, 16'($urandom), $urandom, address});
  endfunction

  function l2_inputs_t step(l2_outputs_t seen);
    l2_inputs_t drive = '0;
    l2_pending_t answer;

    // Requests
    drive.req_ready = !blocked && ($urandom_range(99) < ready_percent);
    if (request_waiting && !(seen.req_valid && seen.req_kind == held_request.req_kind
        && seen.req_tag == held_request.req_tag && seen.req_addr == held_request.req_addr
        && seen.req_mask == held_request.req_mask && seen.req_data == held_request.req_data))
      fail($sformatf("L2 request (kind %0d tag %h line %h) changed or withdrawn before the L2 took it",
                     held_request.req_kind, held_request.req_tag, held_request.req_addr));
    if (seen.req_valid && drive.req_ready) begin
      scoreboard.check_request(seen);
      if (seen.req_kind == REQ_LOAD) begin
        answer.due = longint'(bench_cycle) + longint'(L2_LATENCY);
        answer.tag = seen.req_tag;
        answer.data = read_line(seen.req_addr);
        pending.push_back(answer);
        load_requests++;
      end
      if (seen.req_kind == REQ_STORE)
        write_line(seen.req_addr, seen.req_mask, seen.req_data);
    end
    if (!(seen.req_valid && drive.req_ready && seen.req_kind == REQ_LOAD))
      scoreboard.last_cycle_without_load = longint'(bench_cycle);
    request_waiting = seen.req_valid && !drive.req_ready;
    held_request = seen;

    // Responses: configuration packets go ahead of load data that is due
    load_return_now = 1'b0;
    if (!presenting && packets.size() > 0) begin
      current = packets.pop_front();
      presenting = 1'b1;
    end
    if (!presenting && pending.size() > 0 && pending[0].due <= longint'(bench_cycle)) begin
      answer = pending.pop_front();
      current.kind = RESP_LOAD;
      current.tag = answer.tag;
      current.data = answer.data;
      current.load_data = 1'b1;
      presenting = 1'b1;
    end
    if (presenting) begin
      drive.resp_valid = 1'b1;
      drive.resp_kind = current.kind;
      drive.resp_tag = current.tag;
      drive.resp_data = current.data;
      if (seen.resp_ready) begin
        presenting = 1'b0;
        if (current.load_data) begin
          scoreboard.record_load_response(current.tag, current.data);
          returns++;
          load_return_now = 1'b1;
          if (last_return_cycle == longint'(bench_cycle) - 1 && last_return_core != int'(current.tag[8:7]))
            return_switches++;
          last_return_core = int'(current.tag[8:7]);
          last_return_cycle = longint'(bench_cycle);
        end
      end
    end
    return drive;
  endfunction

endclass
