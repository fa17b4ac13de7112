// Seeded program generator for the sixteen harts

typedef struct {
  int load;
  int load_post;
  int store;
  int store_post;
  int same_line_load;
  int value;
  int alu;
  int branch;
  int reserved;
  int plain;
  int far_load;
} statement_mix_t;

class lompoc_generator;

  lompoc_reference scoreboard;
  int store_serial [HARTS];
  logic [63:0] recent_stores [HARTS][$];

  function new(lompoc_reference scoreboard);
    this.scoreboard = scoreboard;
    for (int g = 0; g < HARTS; g++)
      store_serial[g] = 0;
  endfunction

  // Registers 0 to 3 hold addresses in the hart's own 16 MB region, 4 to 7 anything
  function logic [63:0] region(int g);
    return 64'h1000_0000 + (64'(g) << 24);
  endfunction

  function logic [63:0] base_value(int g, int r);
    return region(g) + (64'(r) << 20);
  endfunction

  function void init_registers(int g);
    for (int r = 0; r < 4; r++)
      scoreboard.emit_access(g, OP_ALU, r, $urandom_range(7), 7, 32'(base_value(g, r)));
    for (int r = 4; r < 8; r++) begin
      scoreboard.emit_access(g, OP_ALU, r, $urandom_range(7), 7, $urandom);
      if (r >= 6)
        scoreboard.emit_access(g, OP_ALU, r, r, 6, $urandom);
    end
  endfunction

  // Register contents for configuration writes; the caller sends the packets
  function logic [63:0] config_register_value(int g, int r);
    logic [63:0] value = (r < 4) ? base_value(g, r) : {$urandom, $urandom};
    scoreboard.set_register(g, r, value);
    return value;
  endfunction

  function logic [127:0] store_data(int g);
    logic [127:0] data = {8'h5D, 4'(g), 20'(store_serial[g]), $urandom, $urandom, $urandom};
    store_serial[g]++;
    return data;
  endfunction

  // Statements: each places its access op and execute op in program order

  function void load(int g, int rs, logic [31:0] offset);
    scoreboard.emit_access(g, OP_LOAD, $urandom_range(7), rs, $urandom_range(7), offset);
    scoreboard.emit_exec(g, EXEC_LOAD_USE);
  endfunction

  function void load_post(int g, int rs, logic [31:0] stride);
    scoreboard.emit_access(g, OP_LOAD_POST, $urandom_range(7), rs, $urandom_range(7), stride);
    scoreboard.emit_exec(g, EXEC_LOAD_USE);
  endfunction

  function void store(int g, int rs, logic [31:0] offset, int size, bit post = 1'b0);
    logic [63:0] address = post ? scoreboard.read_register(g, rs) : scoreboard.read_register(g, rs) + sext(offset);
    recent_stores[g].push_back(address);
    if (recent_stores[g].size() > 8)
      void'(recent_stores[g].pop_front());
    scoreboard.emit_access(g, post ? OP_STORE_POST : OP_STORE, $urandom_range(7), rs, size, offset);
    scoreboard.emit_exec(g, EXEC_STORE_DATA, store_data(g));
  endfunction

  function void value(int g, int rd, logic [63:0] data);
    scoreboard.emit_exec(g, EXEC_VALUE, {64'd0, data});
    scoreboard.emit_access(g, OP_RECV, rd, $urandom_range(7), $urandom_range(7), $urandom);
  endfunction

  function void alu(int g, int func, int rd, int rs, logic [31:0] imm);
    scoreboard.emit_access(g, OP_ALU, rd, rs, func, imm);
  endfunction

  function void branch(int g, int func, int rs, logic [31:0] imm);
    scoreboard.emit_access(g, OP_BRANCH, $urandom_range(7), rs, func, imm);
  endfunction

  function void reserved(int g);
    scoreboard.emit_access(g, $urandom_range(15, 7), $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom);
  endfunction

  function void plain(int g);
    scoreboard.emit_exec(g, EXEC_PLAIN);
  endfunction

  // Load from the line of a recent store of the hart, through any address register that reaches it
  function bit same_line_load(int g, bit latest = 1'b0);
    logic [63:0] target;
    logic [63:0] offset;
    int rs;
    if (recent_stores[g].size() == 0)
      return 1'b0;
    target = latest ? recent_stores[g][$] : recent_stores[g][$urandom_range(recent_stores[g].size() - 1)];
    target[3:0] = 4'($urandom);
    rs = $urandom_range(3);
    offset = target - scoreboard.read_register(g, rs);
    if ($signed(offset) > 64'sh7FFF_FFFF || $signed(offset) < -64'sh8000_0000)
      return 1'b0;
    load(g, rs, offset[31:0]);
    return 1'b1;
  endfunction

  function logic [31:0] small_offset();
    return 32'($signed($urandom_range(8191)) - 4096);
  endfunction

  function logic [31:0] small_stride();
    return 32'($signed($urandom_range(32)) - 16) << 4;
  endfunction

  function logic [63:0] value_for(int g, int rd);
    if (rd < 4)
      return base_value(g, rd) + 64'($urandom_range(65535));
    if ($urandom_range(1) == 1)
      return sext($urandom);
    return {$urandom, $urandom};
  endfunction

  function void random_statement(int g, statement_mix_t mix);
    int total = mix.load + mix.load_post + mix.store + mix.store_post + mix.same_line_load + mix.value
              + mix.alu + mix.branch + mix.reserved + mix.plain + mix.far_load;
    int pick = $urandom_range(total - 1);
    int rd;
    int rs;
    int func;
    logic [31:0] imm;

    if (pick < mix.load) begin
      load(g, $urandom_range(3), small_offset());
      return;
    end
    pick -= mix.load;
    if (pick < mix.load_post) begin
      load_post(g, $urandom_range(3), small_stride());
      return;
    end
    pick -= mix.load_post;
    if (pick < mix.store) begin
      store(g, $urandom_range(3), small_offset(), $urandom_range(7));
      return;
    end
    pick -= mix.store;
    if (pick < mix.store_post) begin
      store(g, $urandom_range(3), small_stride(), $urandom_range(7), 1'b1);
      return;
    end
    pick -= mix.store_post;
    if (pick < mix.same_line_load) begin
      if (!same_line_load(g))
        load(g, $urandom_range(3), small_offset());
      return;
    end
    pick -= mix.same_line_load;
    if (pick < mix.value) begin
      rd = $urandom_range(7);
      value(g, rd, value_for(g, rd));
      return;
    end
    pick -= mix.value;
    if (pick < mix.alu) begin
      func = $urandom_range(7);
      if ($urandom_range(3) == 0) begin
        rd = $urandom_range(3);
        alu(g, 0, rd, rd, small_offset());
      end
      else
        alu(g, func, $urandom_range(7, 4), $urandom_range(7), $urandom);
      return;
    end
    pick -= mix.alu;
    if (pick < mix.branch) begin
      rs = $urandom_range(7);
      case ($urandom_range(2))
        0: imm = 32'(scoreboard.read_register(g, rs));
        1: imm = 32'(scoreboard.read_register(g, rs)) + 32'($urandom_range(2)) - 32'd1;
        default: imm = $urandom;
      endcase
      branch(g, $urandom_range(7), rs, imm);
      return;
    end
    pick -= mix.branch;
    if (pick < mix.reserved) begin
      reserved(g);
      return;
    end
    pick -= mix.reserved;
    if (pick < mix.plain) begin
      plain(g);
      return;
    end
    load(g, $urandom_range(7, 4), $urandom);
  endfunction

endclass
