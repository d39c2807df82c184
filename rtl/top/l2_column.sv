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
  output logic [1:0][PORT_BITS-1:0]            req_port,
  // responses
  input  logic [1:0]                           rsp_valid,
  output logic [1:0]                           rsp_ready,
  input  logic [1:0]                           rsp_write,
  input  response_t [1:0]                      response,
  input  logic [1:0][PORT_BITS-1:0]            rsp_port,
  output logic [1:0][PORTS-1:0]                data_valid,
  output response_t [1:0]                      data_response,
  input  logic [1:0][PORTS-1:0]                data_return,
  output logic [PORTS-1:0]                     acknowledge_valid,
  output acknowledge_t                         acknowledge_response,
  input  logic [PORTS-1:0]                     acknowledge_return,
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

  localparam int DATA_CREDIT_BITS = $clog2(RESPONSE_CREDITS + 1);
  localparam int ACKNOWLEDGE_CREDIT_BITS = $clog2(ACKNOWLEDGE_CREDITS + 1);

  logic [1:0][PORTS-1:0][DATA_CREDIT_BITS-1:0]   data_credit;
  logic [1:0][PORTS-1:0][DATA_CREDIT_BITS-1:0]   data_credit_next;
  logic [1:0][PORTS-1:0]                         data_available;
  logic [PORTS-1:0][ACKNOWLEDGE_CREDIT_BITS-1:0] acknowledge_credit;
  logic [PORTS-1:0][ACKNOWLEDGE_CREDIT_BITS-1:0] acknowledge_credit_next;
  logic [PORTS-1:0]                              acknowledge_available;
  logic [1:0]                                    held;
  logic [1:0]                                    held_next;
  logic [1:0]                                    arrive;
  logic [1:0]                                    held_write;
  logic [1:0][PORT_BITS-1:0]                     held_port;
  response_t [1:0]                               held_response;
  logic [1:0]                                    next_write;
  logic [1:0][PORTS-1:0]                         next_port;
  logic [1:0]                                    data_leave;
  logic [1:0]                                    data_sent;
  logic [1:0]                                    acknowledge_eligible;
  logic [1:0]                                    acknowledge_choice;
  logic [1:0]                                    acknowledge_choice_next;
  logic                                          acknowledge_last_north;
  logic [PORTS-1:0]                              acknowledge_port;
  logic [1:0][LINE_BITS+2:0]                     miss_in;
  logic [1:0][LINE_BITS+DATA_BITS+2:0]           evict_in;
  logic [1:0]                                    evict_last;
  logic [1:0]                                    evict_fire;
  logic [1:0][2:0]                               evicts_held;
  logic [1:0][2:0]                               evicts_held_next;
  logic [1:0]                                    miss_allow;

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

  // Each slice has one response register below the column, which drives the slice's own data bus
  // and the column's acknowledgement bus. Whether a register leaves next cycle is decided a cycle
  // ahead, so that rsp_ready can be a flop that promises room whenever it is 1.
  assign arrive = rsp_valid & rsp_ready;
  assign held_next = arrive | (held & ~(data_sent | acknowledge_choice));

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      next_write[j] = arrive[j] ? rsp_write[j] : held_write[j];
      for (int p = 0; p < PORTS; p++) begin
        next_port[j][p] = (arrive[j] ? rsp_port[j] : held_port[j]) == PORT_BITS'(p);
      end
    end
  end

  // count each slice's data credits and the column's acknowledgement credits for each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 2; j++) begin
        data_credit_next[j][p] = data_credit[j][p] - DATA_CREDIT_BITS'(data_valid[j][p]) +
                                 DATA_CREDIT_BITS'(data_return[j][p]);
        data_available[j][p] = data_credit_next[j][p] != '0;
      end
      acknowledge_credit_next[p] = acknowledge_credit[p] - ACKNOWLEDGE_CREDIT_BITS'(acknowledge_valid[p]) +
                                   ACKNOWLEDGE_CREDIT_BITS'(acknowledge_return[p]);
      acknowledge_available[p] = acknowledge_credit_next[p] != '0;
    end
  end

  // A load leaves on its slice's own bus whenever that slice holds a credit for its port. A store
  // needs a credit of the column and the shared acknowledgement bus.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      data_leave[j] = held_next[j] & ~next_write[j] & |(next_port[j] & data_available[j]);
      acknowledge_eligible[j] = held_next[j] & next_write[j] & |(next_port[j] & acknowledge_available);
    end
  end

  // alternate when both registers want the acknowledgement bus
  always_comb begin
    acknowledge_choice_next = acknowledge_eligible;
    if (&acknowledge_eligible) begin
      acknowledge_choice_next = acknowledge_last_north ? 2'b01 : 2'b10;
    end
  end

  always_comb begin
    acknowledge_port = '0;
    for (int j = 0; j < 2; j++) begin
      if (acknowledge_choice_next[j]) begin
        acknowledge_port = acknowledge_port | next_port[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      rsp_ready <= '0;
      data_sent <= '0;
      acknowledge_choice <= '0;
      data_valid <= '0;
      acknowledge_valid <= '0;
      acknowledge_last_north <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        data_credit[0][p] <= DATA_CREDIT_BITS'(RESPONSE_CREDITS);
        data_credit[1][p] <= DATA_CREDIT_BITS'(RESPONSE_CREDITS);
        acknowledge_credit[p] <= ACKNOWLEDGE_CREDIT_BITS'(ACKNOWLEDGE_CREDITS);
      end
    end else begin
      held <= held_next;
      rsp_ready <= ~held_next | data_leave | acknowledge_choice_next;
      data_sent <= data_leave;
      acknowledge_choice <= acknowledge_choice_next;
      for (int j = 0; j < 2; j++) begin
        data_valid[j] <= data_leave[j] ? next_port[j] : '0;
      end
      acknowledge_valid <= acknowledge_port;
      if (|acknowledge_choice_next) begin
        acknowledge_last_north <= acknowledge_choice_next[1];
      end
      data_credit <= data_credit_next;
      acknowledge_credit <= acknowledge_credit_next;
    end
  end

  // load each slice's response register
  for (genvar j = 0; j < 2; j++) begin : slice_response
    logic                 hold_clock;
    logic                 stored_write;
    logic [PORT_BITS-1:0] stored_port;
    response_t            stored_response;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive[j]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      stored_write <= rsp_write[j];
      stored_port <= rsp_port[j];
      stored_response <= response[j];
    end

    assign held_write[j] = stored_write;
    assign held_port[j] = stored_port;
    assign held_response[j] = stored_response;
  end

  // each response register drives its slice's data bus directly
  assign data_response = held_response;

  // drive the acknowledgement bus from the chosen register
  assign acknowledge_response.id = acknowledge_choice[1] ? held_response[1].id : held_response[0].id;
  assign acknowledge_response.err = acknowledge_choice[1] ? held_response[1].err : held_response[0].err;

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
