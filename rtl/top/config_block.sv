// Configuration packets from the response register: address register writes, control and event counters.
// A read is answered through one answer register that waits for the request channel, and a read that
// arrives while an answer is still waiting is dropped and counted.
module config_block (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         response_valid,
  input  logic [1:0]   response_kind,
  input  logic [127:0] response_data,
  input  logic         stray_response,
  input  logic         load_request,
  input  logic         store_request,
  input  logic         wait_entry,
  output logic         register_write_valid,
  output logic [6:0]   register_write_index,
  output logic [63:0]  register_write_data,
  output logic         answer_valid,
  output logic [15:0]  answer_address,
  output logic [63:0]  answer_value,
  input  logic         answer_grant
);

  localparam logic [15:0] CONTROL = 16'h0100;
  localparam logic [15:0] IDENTIFICATION = 16'h0101;
  localparam logic [15:0] LOAD_COUNT = 16'h0110;
  localparam logic [15:0] STORE_COUNT = 16'h0111;
  localparam logic [15:0] DROP_COUNT = 16'h0112;
  localparam logic [15:0] WAIT_COUNT = 16'h0113;
  localparam logic [31:0] IDENTIFIER = 32'h4C4F4D50;

  logic [15:0] address;
  logic [63:0] value;
  logic        write;
  logic        register_write;
  logic        read;
  logic        read_accept;
  logic        read_drop;
  logic        drop;
  logic        counters_enable_q;
  logic [31:0] load_count_q;
  logic [31:0] store_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] wait_count_q;
  logic [63:0] read_value;

  logic        register_write_valid_q;
  logic [6:0]  register_write_index_q;
  logic [63:0] register_write_data_q;
  logic        register_write_clk;
  logic        answer_valid_q;
  logic [15:0] answer_address_q;
  logic [63:0] answer_value_q;
  logic        answer_clk;

  // Packet decode
  assign address = response_data[15:0];
  assign value = response_data[127:64];
  assign write = response_valid && response_kind == 2'd1;
  assign register_write = write && address[15:7] == '0;
  assign read = response_valid && response_kind == 2'd2;
  assign read_accept = read && (!answer_valid_q || answer_grant);
  assign read_drop = read && answer_valid_q && !answer_grant;
  assign drop = stray_response || read_drop || (response_valid && response_kind == 2'd3);

  // Address register write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_write_valid_q <= 1'b0;
    end else begin
      register_write_valid_q <= register_write;
    end
  end

  clock_gate u_register_write_gate (
    .clk        (clk),
    .enable     (register_write),
    .test_enable(scan_en),
    .gated_clk  (register_write_clk)
  );

  always_ff @(posedge register_write_clk) begin
    register_write_index_q <= address[6:0];
    register_write_data_q <= value;
  end

  assign register_write_valid = register_write_valid_q;
  assign register_write_index = register_write_index_q;
  assign register_write_data = register_write_data_q;

  // Control and counters, cleared by a write of any value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters_enable_q <= 1'b1;
      load_count_q <= '0;
      store_count_q <= '0;
      drop_count_q <= '0;
      wait_count_q <= '0;
    end else begin
      if (write && address == CONTROL) begin
        counters_enable_q <= value[0];
      end

      if (write && address == LOAD_COUNT) begin
        load_count_q <= '0;
      end else if (counters_enable_q && load_request) begin
        load_count_q <= load_count_q + 32'd1;
      end

      if (write && address == STORE_COUNT) begin
        store_count_q <= '0;
      end else if (counters_enable_q && store_request) begin
        store_count_q <= store_count_q + 32'd1;
      end

      if (write && address == DROP_COUNT) begin
        drop_count_q <= '0;
      end else if (counters_enable_q && drop) begin
        drop_count_q <= drop_count_q + 32'd1;
      end

      if (write && address == WAIT_COUNT) begin
        wait_count_q <= '0;
      end else if (counters_enable_q && wait_entry) begin
        wait_count_q <= wait_count_q + 32'd1;
      end
    end
  end

  // Read answer
  always_comb begin
    case (address)
      CONTROL: read_value = {63'd0, counters_enable_q};
      IDENTIFICATION: read_value = {32'd0, IDENTIFIER};
      LOAD_COUNT: read_value = {32'd0, load_count_q};
      STORE_COUNT: read_value = {32'd0, store_count_q};
      DROP_COUNT: read_value = {32'd0, drop_count_q};
      WAIT_COUNT: read_value = {32'd0, wait_count_q};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else if (read_accept) begin
      answer_valid_q <= 1'b1;
    end else if (answer_grant) begin
      answer_valid_q <= 1'b0;
    end
  end

  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (read_accept),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_address_q <= address;
    answer_value_q <= read_value;
  end

  assign answer_valid = answer_valid_q;
  assign answer_address = answer_address_q;
  assign answer_value = answer_value_q;

endmodule
