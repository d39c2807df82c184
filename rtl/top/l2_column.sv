// Column logic below two slices
module l2_column
  import l2_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  output logic [1:0]                           slice_reset_n,
  // requests from the grant registers, index 0 south slice, 1 north slice
  input  logic [1:0][PORTS-1:0]                port_grant,
  input  request_t [PORTS-1:0]                 port_request,
  output logic [1:0]                           req_valid,
  output request_t [1:0]                       request,
  output logic [1:0][1:0]                      req_port,
  // responses
  input  logic [1:0]                           rsp_valid,
  output logic [1:0]                           rsp_ready,
  input  response_t [1:0]                      response,
  input  logic [1:0][1:0]                      rsp_port,
  output logic [PORTS-1:0]                     column_valid,
  output response_t                            column_response,
  input  logic [PORTS-1:0]                     credit_return,
  // misses
  input  logic [1:0]                           miss_valid,
  output logic [1:0]                           miss_ready,
  input  logic [1:0][LINE_BITS-1:0]            miss_line,
  input  logic [1:0][1:0]                      miss_entry,
  output logic                                 column_miss_valid,
  input  logic                                 column_miss_ready,
  output logic [LINE_BITS+2:0]                 column_miss,
  // evicts
  input  logic [1:0]                           evict_valid,
  output logic [1:0]                           evict_ready,
  input  logic [1:0][LINE_BITS-1:0]            evict_line,
  input  logic [1:0][1:0]                      evict_beat,
  input  logic [1:0][DATA_BITS-1:0]            evict_data,
  output logic                                 column_evict_valid,
  input  logic                                 column_evict_ready,
  output logic [LINE_BITS+DATA_BITS+2:0]       column_evict,
  input  logic [1:0]                           evict_delivered
);

  localparam int CREDIT_BITS = $clog2(RESPONSE_CREDITS + 1);

  logic [PORTS-1:0][CREDIT_BITS-1:0]          credit;
  logic [1:0]                                 eligible;
  logic [1:0]                                 choice;
  logic                                       chosen;
  logic                                       last_north;
  logic [PORTS-1:0]                           chosen_port;
  response_t                                  chosen_response;
  logic                                       response_clock;
  logic [1:0][LINE_BITS+2:0]                  miss_in;
  logic [1:0][LINE_BITS+DATA_BITS+2:0]        evict_in;
  logic [1:0]                                 evict_last;
  logic [1:0]                                 evict_fire;
  logic [1:0][2:0]                            evicts_held;
  logic [1:0][2:0]                            evicts_held_next;
  logic [1:0]                                 miss_allow;

  // delay the reset for each slice
  always_ff @(posedge clk) begin
    slice_reset_n <= {2{reset_n}};
  end

  // select the granting port for each slice
  for (genvar s = 0; s < 2; s++) begin : select
    always_comb begin
      request[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_grant[s][p]) begin
          request[s] = request[s] | port_request[p];
        end
      end
    end

    assign req_valid[s] = |port_grant[s];
    assign req_port[s][1] = port_grant[s][2] | port_grant[s][3];
    assign req_port[s][0] = port_grant[s][1] | port_grant[s][3];
  end

  // A slice may answer only while its column holds a credit for the response's port.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      eligible[s] = rsp_valid[s] & (credit[rsp_port[s]] != '0);
    end
  end

  // alternate when both slices can answer
  always_comb begin
    choice = eligible;
    if (&eligible) begin
      choice = last_north ? 2'b01 : 2'b10;
    end
  end

  assign rsp_ready = choice;
  assign chosen = |choice;
  assign chosen_response = choice[1] ? response[1] : response[0];

  always_comb begin
    chosen_port = '0;
    for (int s = 0; s < 2; s++) begin
      if (choice[s]) begin
        chosen_port[rsp_port[s]] = 1'b1;
      end
    end
  end

  // load the column register and count credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= '0;
      last_north <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= CREDIT_BITS'(RESPONSE_CREDITS);
      end
    end else begin
      column_valid <= chosen_port;
      if (chosen) begin
        last_north <= choice[1];
      end
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= credit[p] - CREDIT_BITS'(chosen_port[p]) + CREDIT_BITS'(credit_return[p]);
      end
    end
  end

  l2_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (chosen),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    column_response <= chosen_response;
  end

  // Count evict beats that have left a slice but not yet the block. A miss from that slice
  // waits until its earlier evicts have transferred, so the agent sees them in order.
  assign evict_fire = evict_valid & evict_ready;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      evicts_held_next[s] = evicts_held[s] + 3'(evict_fire[s]) - 3'(evict_delivered[s]);
      miss_allow[s] = evicts_held_next[s] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evicts_held <= '0;
    end else begin
      evicts_held <= evicts_held_next;
    end
  end

  // merge the column's misses and evicts
  for (genvar s = 0; s < 2; s++) begin : bus
    assign miss_in[s] = {1'(s), miss_line[s], miss_entry[s]};
    assign evict_in[s] = {1'(s), evict_line[s], evict_beat[s], evict_data[s]};
    assign evict_last[s] = &evict_beat[s];
  end

  l2_merge_skid #(
    .INPUTS (2),
    .WIDTH  (LINE_BITS + 3)
  ) u_miss (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (miss_valid),
    .in_last   (2'b11),
    .in_allow  (miss_allow),
    .in_data   (miss_in),
    .in_ready  (miss_ready),
    .out_valid (column_miss_valid),
    .out_ready (column_miss_ready),
    .out_data  (column_miss)
  );

  l2_merge_skid #(
    .INPUTS (2),
    .WIDTH  (LINE_BITS + DATA_BITS + 3)
  ) u_evict (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (evict_valid),
    .in_last   (evict_last),
    .in_allow  (2'b11),
    .in_data   (evict_in),
    .in_ready  (evict_ready),
    .out_valid (column_evict_valid),
    .out_ready (column_evict_ready),
    .out_data  (column_evict)
  );

endmodule
