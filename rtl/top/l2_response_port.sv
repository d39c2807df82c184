// Requester port response buffer
module l2_response_port
  import l2_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  // column registers
  input  logic [COLUMNS-1:0]           data_valid,
  input  response_t [COLUMNS-1:0]      data_arrival,
  output logic [COLUMNS-1:0]           data_return,
  input  logic [COLUMNS-1:0]           acknowledge_valid,
  input  acknowledge_t [COLUMNS-1:0]   acknowledge_arrival,
  output logic [COLUMNS-1:0]           acknowledge_return,
  // requester
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [DATA_BITS-1:0]         rsp_data,
  output logic [ID_BITS-1:0]           rsp_id,
  output logic                         rsp_err
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int SOURCES = 2 * COLUMNS;
  localparam int SOURCE_BITS = $clog2(SOURCES);

  logic [COLUMNS-1:0]         data_held;
  response_t [COLUMNS-1:0]    data_head;
  logic [COLUMNS-1:0]         acknowledge_held;
  acknowledge_t [COLUMNS-1:0] acknowledge_head;
  logic [COLUMNS-1:0]         data_offered;
  logic [COLUMNS-1:0]         acknowledge_offered;
  logic [COLUMNS-1:0]         data_pick;
  logic [COLUMNS-1:0]         acknowledge_pick;
  logic [SOURCES-1:0]         offered;
  logic [SOURCES-1:0]         pick;
  logic [SOURCE_BITS-1:0]     last_source;
  logic [SOURCE_BITS-1:0]     source;
  logic [COLUMN_BITS-1:0]     data_last;
  logic [COLUMN_BITS-1:0]     acknowledge_last;
  logic                       send_data;
  logic                       send_acknowledge;
  logic [COLUMNS-1:0]         data_take;
  logic [COLUMNS-1:0]         acknowledge_take;
  logic                       valid_register;
  logic                       out_free;
  logic                       any_take;
  response_t                  picked_data;
  acknowledge_t               picked_acknowledge;
  logic                       data_clock;
  logic                       tag_clock;

  // next column in turn after last that offers something
  function automatic logic [COLUMNS-1:0] next_in_turn(input logic [COLUMNS-1:0] wanting,
                                                      input logic [COLUMN_BITS-1:0] last);
    logic [COLUMN_BITS-1:0] turn;
    next_in_turn = '0;
    for (int offset = COLUMNS; offset > 0; offset--) begin
      turn = last + COLUMN_BITS'(offset);
      if (wanting[turn]) begin
        next_in_turn = '0;
        next_in_turn[turn] = 1'b1;
      end
    end
  endfunction

  // Each column offers the oldest response held on each bus, or the arriving one when it holds none.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      data_offered[c] = data_held[c] | data_valid[c];
      acknowledge_offered[c] = acknowledge_held[c] | acknowledge_valid[c];
    end
  end

  // The sources take turns, data columns first and then acknowledgement columns. The column on
  // each bus that the turn would reach is found apart from the bus, so that the wide rsp_data
  // path from the column registers passes a four-way choice only.
  always_comb begin
    offered = {acknowledge_offered, data_offered};
    pick = '0;
    source = '0;
    for (int offset = SOURCES; offset > 0; offset--) begin
      source = last_source + SOURCE_BITS'(offset);
      if (offered[source]) begin
        pick = '0;
        pick[source] = 1'b1;
      end
    end
  end

  // After an acknowledgement the data turn restarts at column 0, and the other way round.
  assign data_last = last_source[SOURCE_BITS-1] ? COLUMN_BITS'(COLUMNS - 1) : last_source[COLUMN_BITS-1:0];
  assign acknowledge_last = last_source[SOURCE_BITS-1] ? last_source[COLUMN_BITS-1:0] : COLUMN_BITS'(COLUMNS - 1);
  assign data_pick = next_in_turn(data_offered, data_last);
  assign acknowledge_pick = next_in_turn(acknowledge_offered, acknowledge_last);
  assign send_data = |pick[COLUMNS-1:0];
  assign send_acknowledge = |pick[SOURCES-1:COLUMNS];

  always_comb begin
    picked_data = '0;
    picked_acknowledge = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (data_pick[c]) begin
        picked_data = picked_data | (data_held[c] ? data_head[c] : data_arrival[c]);
      end
      if (acknowledge_pick[c]) begin
        picked_acknowledge = picked_acknowledge |
                             (acknowledge_held[c] ? acknowledge_head[c] : acknowledge_arrival[c]);
      end
    end
  end

  // rsp_ready arrives late in the cycle, so it only gates the takes and the clock enables
  assign rsp_valid = valid_register & reset_n;
  assign out_free = ~valid_register | rsp_ready;
  assign data_take = out_free && send_data ? data_pick : '0;
  assign acknowledge_take = out_free && send_acknowledge ? acknowledge_pick : '0;
  assign any_take = |data_take | (|acknowledge_take);

  // Load the output register and return the credit of what it took. rsp_err is reset with the
  // control state, so that it is never unknown at the pin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_register <= 1'b0;
      last_source <= '0;
      data_return <= '0;
      acknowledge_return <= '0;
      rsp_err <= 1'b0;
    end else begin
      valid_register <= any_take | (valid_register & ~rsp_ready);
      if (any_take) begin
        rsp_err <= send_data ? picked_data.err : picked_acknowledge.err;
      end
      for (int i = 0; i < SOURCES; i++) begin
        if (out_free && pick[i]) begin
          last_source <= SOURCE_BITS'(i);
        end
      end
      data_return <= data_take;
      acknowledge_return <= acknowledge_take;
    end
  end

  // Open the output gates whenever something is offered and let the takes, which follow
  // rsp_ready late in the cycle, choose between load and hold. A store's response leaves
  // rsp_data as it was.
  l2_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|data_offered),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (|data_take) begin
      rsp_data <= picked_data.data;
    end
  end

  l2_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (|offered),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (any_take) begin
      rsp_id <= send_data ? picked_data.id : picked_acknowledge.id;
    end
  end

  // hold what the output register cannot take, one slot for each credit of the column
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    l2_response_queue #(
      .DEPTH (RESPONSE_CREDITS),
      .WIDTH ($bits(response_t))
    ) u_data_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .arrive_valid (data_valid[c]),
      .arrival      (data_arrival[c]),
      .take         (data_take[c]),
      .held         (data_held[c]),
      .head         (data_head[c])
    );

    l2_response_queue #(
      .DEPTH (ACKNOWLEDGE_CREDITS),
      .WIDTH ($bits(acknowledge_t))
    ) u_acknowledge_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .arrive_valid (acknowledge_valid[c]),
      .arrival      (acknowledge_arrival[c]),
      .take         (acknowledge_take[c]),
      .held         (acknowledge_held[c]),
      .head         (acknowledge_head[c])
    );
  end

endmodule
