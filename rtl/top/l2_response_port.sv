// Requester port response buffer
module l2_response_port
  import l2_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  // slice response registers and column acknowledgement buses
  input  logic [SLICES-1:0]            data_valid,
  input  response_t [SLICES-1:0]       data_arrival,
  output logic [SLICES-1:0]            data_return,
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

  localparam int SOURCES = SLICES + COLUMNS;
  localparam int SOURCE_BITS = $clog2(SOURCES);

  logic [SLICES-1:0]          data_held;
  response_t [SLICES-1:0]     data_head;
  logic [COLUMNS-1:0]         acknowledge_held;
  acknowledge_t [COLUMNS-1:0] acknowledge_head;
  logic [SLICES-1:0]          data_offered;
  logic [COLUMNS-1:0]         acknowledge_offered;
  logic [SOURCES-1:0]         after_last;
  logic [SLICES-1:0]          data_later;
  logic [COLUMNS-1:0]         acknowledge_later;
  logic [SLICES-1:0]          data_candidates;
  logic [COLUMNS-1:0]         acknowledge_candidates;
  logic [SLICES-1:0]          data_pick;
  logic [COLUMNS-1:0]         acknowledge_pick;
  logic [SOURCES-1:0]         pick;
  logic [SOURCE_BITS-1:0]     last_source;
  logic                       send_data;
  logic                       send_acknowledge;
  logic                       data_load;
  logic                       acknowledge_load;
  logic [SLICES-1:0]          data_take;
  logic [COLUMNS-1:0]         acknowledge_take;
  logic                       valid_register;
  logic                       out_free;
  logic                       any_take;
  response_t                  picked_data;
  acknowledge_t               picked_acknowledge;
  logic                       data_clock;
  logic                       tag_clock;

  // Each source offers the oldest response that it holds, or the arriving one when it holds none.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      data_offered[s] = data_held[s] | data_valid[s];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      acknowledge_offered[c] = acknowledge_held[c] | acknowledge_valid[c];
    end
  end

  // The sources take turns in the order slices 0 to 7, then the acknowledgement buses of columns
  // 0 to 3. The turn starts after the last source taken, and wraps to the lowest source that
  // offers. Loads and acknowledgements are picked apart, so that the wide rsp_data path from the
  // slice registers passes an eight-way choice only.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      after_last[i] = SOURCE_BITS'(i) > last_source;
    end
  end

  assign data_later = data_offered & after_last[SLICES-1:0];
  assign acknowledge_later = acknowledge_offered & after_last[SOURCES-1:SLICES];
  assign send_data = |data_later | (~|acknowledge_later & |data_offered);
  assign send_acknowledge = ~send_data & |acknowledge_offered;

  // keep the lowest candidate of each kind
  assign data_candidates = |data_later ? data_later : data_offered;
  assign acknowledge_candidates = |acknowledge_later ? acknowledge_later : acknowledge_offered;
  assign data_pick = data_candidates & (~data_candidates + 1'b1);
  assign acknowledge_pick = acknowledge_candidates & (~acknowledge_candidates + 1'b1);
  assign pick = {acknowledge_pick & {COLUMNS{send_acknowledge}}, data_pick & {SLICES{send_data}}};

  always_comb begin
    picked_data = '0;
    picked_acknowledge = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (data_pick[s]) begin
        picked_data = picked_data | (data_held[s] ? data_head[s] : data_arrival[s]);
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (acknowledge_pick[c]) begin
        picked_acknowledge = picked_acknowledge |
                             (acknowledge_held[c] ? acknowledge_head[c] : acknowledge_arrival[c]);
      end
    end
  end

  // rsp_ready arrives late in the cycle, so it only gates the takes, and the loads of the output
  // register follow it through one gate each
  assign rsp_valid = valid_register & reset_n;
  assign out_free = ~valid_register | rsp_ready;
  assign data_load = out_free & send_data;
  assign acknowledge_load = out_free & send_acknowledge;
  assign data_take = data_pick & {SLICES{data_load}};
  assign acknowledge_take = acknowledge_pick & {COLUMNS{acknowledge_load}};
  assign any_take = data_load | acknowledge_load;

  // Load the output register and return the credit of what it took. rsp_err is reset with the
  // control state, so that it is never unknown at the pin. The turn starts at slice 0 after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_register <= 1'b0;
      last_source <= SOURCE_BITS'(SOURCES - 1);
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
    if (data_load) begin
      rsp_data <= picked_data.data;
    end
  end

  l2_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (|data_offered | (|acknowledge_offered)),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (any_take) begin
      rsp_id <= send_data ? picked_data.id : picked_acknowledge.id;
    end
  end

  // hold what the output register cannot take, one slot for each credit of the slice
  for (genvar s = 0; s < SLICES; s++) begin : slice
    l2_response_queue #(
      .DEPTH (RESPONSE_CREDITS),
      .WIDTH ($bits(response_t))
    ) u_data_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .arrive_valid (data_valid[s]),
      .arrival      (data_arrival[s]),
      .take         (data_take[s]),
      .held         (data_held[s]),
      .head         (data_head[s])
    );
  end

  // hold acknowledgements, one slot for each credit of the column
  for (genvar c = 0; c < COLUMNS; c++) begin : column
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
