// Requester port response buffer
module l2_response_port
  import l2_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  // column response registers
  input  logic [COLUMNS-1:0]           arrival_valid,
  input  response_t [COLUMNS-1:0]      arrival,
  output logic [COLUMNS-1:0]           credit_return,
  // requester
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [DATA_BITS-1:0]         rsp_data,
  output logic [ID_BITS-1:0]           rsp_id,
  output logic                         rsp_err
);

  localparam int DEPTH = RESPONSE_CREDITS;
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  logic [COLUMNS-1:0][DEPTH-1:0]       slot_valid;
  response_t [COLUMNS-1:0][DEPTH-1:0]  slot;
  logic [COLUMNS-1:0]                  offered;
  response_t [COLUMNS-1:0]             offer;
  logic [COLUMNS-1:0]                  pick;
  logic [COLUMNS-1:0]                  take;
  logic [COLUMN_BITS-1:0]              last_column;
  logic [COLUMN_BITS-1:0]              taken_column;
  logic [COLUMN_BITS-1:0]              index;
  logic                                out_free;
  logic                                any_take;
  response_t                           picked_response;
  logic                                out_clock;

  // Each column offers its oldest held response, or the arriving one when it holds none.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      offered[c] = slot_valid[c][0] | arrival_valid[c];
      offer[c] = slot_valid[c][0] ? slot[c][0] : arrival[c];
    end
  end

  // pick one column in turn
  always_comb begin
    pick = '0;
    index = '0;
    for (int offset = COLUMNS; offset > 0; offset--) begin
      index = last_column + COLUMN_BITS'(offset);
      if (offered[index]) begin
        pick = '0;
        pick[index] = 1'b1;
      end
    end
  end

  always_comb begin
    picked_response = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (pick[c]) begin
        picked_response = picked_response | offer[c];
      end
    end
  end

  // rsp_ready arrives late in the cycle, so it only gates the pick and the clock enables
  assign out_free = ~rsp_valid | rsp_ready;
  assign take = out_free ? pick : '0;
  assign any_take = |take;

  always_comb begin
    taken_column = last_column;
    for (int c = 0; c < COLUMNS; c++) begin
      if (take[c]) begin
        taken_column = COLUMN_BITS'(c);
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      last_column <= '0;
      credit_return <= '0;
    end else begin
      rsp_valid <= any_take | (rsp_valid & ~rsp_ready);
      last_column <= taken_column;
      credit_return <= take;
    end
  end

  l2_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (any_take),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    rsp_data <= picked_response.data;
    rsp_id <= picked_response.id;
    rsp_err <= picked_response.err;
  end

  // Per column a queue of DEPTH slots, one slot for each credit that the column holds.
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic             pop;
    logic             push;
    logic [DEPTH-1:0] held;
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] write_slot;

    assign pop = take[c] & held[0];
    assign push = arrival_valid[c] & ~(take[c] & ~held[0]);
    assign slot_valid[c] = held;

    // shift down on a pop, then write the arrival into the first free slot
    assign kept = pop ? (held >> 1) : held;

    always_comb begin
      write_slot = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (push && !kept[i]) begin
          write_slot = '0;
          write_slot[i] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= kept | write_slot;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : slot_register
      logic      slot_load;
      logic      slot_clock;
      response_t stored;

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      // The next slot moves down when it holds a response, else the arrival is written.
      if (i + 1 < DEPTH) begin : shift
        assign slot_load = pop | write_slot[i];

        always_ff @(posedge slot_clock) begin
          stored <= held[i + 1] ? slot[c][i + 1] : arrival[c];
        end
      end else begin : last
        assign slot_load = write_slot[i];

        always_ff @(posedge slot_clock) begin
          stored <= arrival[c];
        end
      end

      assign slot[c][i] = stored;
    end
  end

endmodule
