// L2 port with the request register and its two-entry skid buffer, the response register and the return trunk.
// The request register takes one of a configuration answer, a store drain or a load, as chosen by the
// access pipe, and a load sets the outstanding bit of its tag. A load response clears that bit and
// goes out on the trunk with the valid of its core, and a response whose tag is not outstanding is dropped.
// A response is judged in the cycle after its transfer, against the outstanding bits of its own transfer
// edge: a load that entered the request register at that same edge is not yet visible to it, since the L2
// can answer a load only from the edge after the one at which the load entered.
module l2_interface (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request sources
  input  logic         select_answer,
  input  logic         select_drain,
  input  logic         select_load,
  input  logic [15:0]  answer_address,
  input  logic [63:0]  answer_value,
  input  logic [35:0]  drain_line,
  input  logic [15:0]  drain_mask,
  input  logic [127:0] drain_data,
  input  logic [8:0]   load_tag,
  input  logic [35:0]  load_line,
  output logic         request_free,

  // L2 request port
  output logic         l2_req_valid,
  output logic [1:0]   l2_req_kind,
  output logic [8:0]   l2_req_tag,
  output logic [35:0]  l2_req_addr,
  output logic [15:0]  l2_req_mask,
  output logic [127:0] l2_req_data,
  input  logic         l2_req_ready,

  // L2 response port
  input  logic         l2_resp_valid,
  input  logic [1:0]   l2_resp_kind,
  input  logic [8:0]   l2_resp_tag,
  input  logic [127:0] l2_resp_data,

  // Response register, for configuration packets
  output logic         response_valid,
  output logic [1:0]   response_kind,
  output logic [127:0] response_data,
  output logic         stray_response,

  // Return trunk
  output logic [3:0]   return_valid,
  output logic [1:0]   return_hart,
  output logic [4:0]   return_slot,
  output logic [127:0] return_data
);

  localparam int REQUEST_WIDTH = 2 + 9 + 36 + 16 + 128;

  logic                     request_valid;
  logic [REQUEST_WIDTH-1:0] request;
  logic [1:0]               request_kind;
  logic [35:0]              request_addr;
  logic [15:0]              request_mask;
  logic [127:0]             request_data;

  logic                     out_valid_q;
  logic [REQUEST_WIDTH-1:0] out_q;
  logic                     skid_valid_q;
  logic [REQUEST_WIDTH-1:0] skid_q;
  logic                     out_move;
  logic                     out_load;
  logic                     skid_load;
  logic                     out_clk;
  logic                     skid_clk;

  logic [511:0]             outstanding_q;
  logic                     response_valid_q;
  logic [1:0]               response_kind_q;
  logic [8:0]               response_tag_q;
  logic [127:0]             response_data_q;
  logic                     load_response;
  logic                     known_tag;
  logic                     entered_valid_q;
  logic [8:0]               entered_tag_q;
  logic                     entered_same_tag;

  logic [3:0]               return_valid_q;
  logic [1:0]               return_hart_q;
  logic [4:0]               return_slot_q;
  logic [127:0]             return_data_q;
  logic                     return_clk;

  // Request mux
  assign request_valid = select_answer || select_drain || select_load;

  always_comb begin
    if (select_answer) begin
      request_kind = 2'd2;
      request_addr = {20'd0, answer_address};
      request_mask = '0;
      request_data = {64'd0, answer_value};
    end else if (select_drain) begin
      request_kind = 2'd1;
      request_addr = drain_line;
      request_mask = drain_mask;
      request_data = drain_data;
    end else begin
      request_kind = 2'd0;
      request_addr = load_line;
      request_mask = '1;
      request_data = '0;
    end
  end

  assign request = {request_kind, select_load ? load_tag : 9'd0, request_addr, request_mask, request_data};

  // Skid buffer, with l2_req_ready used only in the output register's enable
  assign request_free = !skid_valid_q;
  assign out_move = !out_valid_q || l2_req_ready;
  assign out_load = out_move && (skid_valid_q || request_valid);
  assign skid_load = !out_move && request_valid && !skid_valid_q;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q : request;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_move) begin
        out_valid_q <= skid_valid_q || request_valid;
        skid_valid_q <= 1'b0;
      end else if (skid_load) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  assign l2_req_valid = out_valid_q;
  assign {l2_req_kind, l2_req_tag, l2_req_addr, l2_req_mask, l2_req_data} = out_q;

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= l2_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_kind_q <= l2_resp_kind;
    response_tag_q <= l2_resp_tag;
    response_data_q <= l2_resp_data;
  end

  assign response_valid = response_valid_q;
  assign response_kind = response_kind_q;
  assign response_data = response_data_q;

  // The load that entered the request register at the edge at which the response was taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_valid_q <= 1'b0;
    end else begin
      entered_valid_q <= select_load;
    end
  end

  always_ff @(posedge clk) begin
    entered_tag_q <= load_tag;
  end

  // Outstanding loads by tag
  assign load_response = response_valid_q && response_kind_q == 2'd0;
  assign entered_same_tag = entered_valid_q && entered_tag_q == response_tag_q;
  assign known_tag = outstanding_q[response_tag_q] && !entered_same_tag;
  assign stray_response = load_response && !known_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      if (load_response && known_tag) begin
        outstanding_q[response_tag_q] <= 1'b0;
      end
      if (select_load) begin
        outstanding_q[load_tag] <= 1'b1;
      end
    end
  end

  // Return trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        return_valid_q[p] <= load_response && known_tag && response_tag_q[8:7] == 2'(p);
      end
    end
  end

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (load_response),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_hart_q <= response_tag_q[6:5];
    return_slot_q <= response_tag_q[4:0];
    return_data_q <= response_data_q;
  end

  assign return_valid = return_valid_q;
  assign return_hart = return_hart_q;
  assign return_slot = return_slot_q;
  assign return_data = return_data_q;

endmodule
