// Centre request buffer and grant register
module l2_request_buffer
  import l2_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  // from the port's input register
  input  logic                    arrive_valid,
  input  logic [SLICES-1:0]       arrive_slice,
  input  request_t                arrive_request,
  output logic                    credit_return,
  output logic                    data_credit_return,
  // to the arbiter
  output logic [SLICES-1:0]       pending,
  output logic [SLICES-1:0]       first_slice,
  output logic [SLICES-1:0]       first_next,
  input  logic                    grant_first,
  input  logic [SLICES-1:0]       grant_other,
  // grant register
  output logic [SLICES-1:0]       grant_slice,
  output request_t                grant_request
);

  localparam int ENTRIES = REQUEST_ENTRIES;
  localparam int SLOTS = REQUEST_DATA_ENTRIES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Every entry keeps the request's address and id. Store data waits in a slot of its own,
  // since loads need none.
  typedef struct packed {
    logic                 write;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    logic [BEAT_BITS-1:0] beat;
    logic [ID_BITS-1:0]   id;
  } control_t;

  typedef struct packed {
    logic [DATA_BITS-1:0]    wdata;
    logic [BYTE_ENABLES-1:0] be;
  } store_data_t;

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0][SLICES-1:0]  entry_slice;
  control_t [ENTRIES-1:0]          control;
  logic [ENTRIES-1:0][SLOTS-1:0]   entry_slot;
  logic [SLOT_BITS-1:0]            free_index;
  logic [ENTRIES-1:0][ENTRIES-1:0] waits;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              candidate;
  logic [SLICES-1:0][ENTRIES-1:0]  head;
  logic [SLICES-1:0][SLOTS-1:0]    head_slot;
  logic [SLOTS-1:0]                oldest_slot;
  logic [ENTRIES-1:0]              free_entry;
  logic [ENTRIES-1:0]              write_entry;
  logic [ENTRIES-1:0]              same_slice;
  logic [ENTRIES-1:0]              oldest;
  logic [ENTRIES-1:0]              second;
  logic [SLICES-1:0]               second_slice;
  logic [ENTRIES-1:0]              oldest_next;
  logic [ENTRIES-1:0]              select;
  logic [SLOTS-1:0]                slot_valid;
  store_data_t [SLOTS-1:0]         slot_data;
  logic [SLOTS-1:0]                free_slot;
  logic [SLOTS-1:0]                write_slot;
  logic [SLOTS-1:0]                slot_select;
  logic                            granted;
  logic [SLICES-1:0]               granted_slice;
  control_t                        granted_control;
  store_data_t                     granted_data;
  control_t                        arrive_control;
  store_data_t                     arrive_data;
  logic                            grant_clock;

  // list the slices that the entries go to
  always_comb begin
    pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pending = pending | (entry_slice[e] & {SLICES{valid[e]}});
    end
  end

  // An entry is a candidate once no older entry of this port goes to its slice.
  for (genvar e = 0; e < ENTRIES; e++) begin : candidates
    assign candidate[e] = valid[e] & ~|(waits[e] & valid);
  end

  // find the head entry of each slice, and the data slot behind it
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_slot[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head[s][e] = candidate[e] & entry_slice[e][s];
        head_slot[s] = head_slot[s] | (entry_slot[e] & {SLOTS{head[s][e]}});
      end
    end
    oldest_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_slot = oldest_slot | (entry_slot[e] & {SLOTS{oldest[e]}});
    end
  end

  // The oldest entry is always a candidate, so a first-round grant needs no search.
  always_comb begin
    select = grant_first ? oldest : '0;
    slot_select = grant_first ? oldest_slot : '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant_other[s]) begin
        select = select | head[s];
        slot_select = slot_select | head_slot[s];
      end
    end
  end

  assign granted = grant_first | (|grant_other);
  assign granted_slice = grant_first ? first_slice : grant_other;

  always_comb begin
    granted_control = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (select[e]) begin
        granted_control = granted_control | control[e];
      end
    end
    granted_data = '0;
    for (int d = 0; d < SLOTS; d++) begin
      if (slot_select[d]) begin
        granted_data = granted_data | slot_data[d];
      end
    end
  end

  // load the grant register and return the entry's credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_slice <= '0;
      credit_return <= 1'b0;
      data_credit_return <= 1'b0;
    end else begin
      grant_slice <= granted_slice;
      credit_return <= granted;
      data_credit_return <= |slot_select;
    end
  end

  l2_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    grant_request.write <= granted_control.write;
    grant_request.tag <= granted_control.tag;
    grant_request.set <= granted_control.set;
    grant_request.beat <= granted_control.beat;
    grant_request.id <= granted_control.id;
    grant_request.wdata <= granted_data.wdata;
    grant_request.be <= granted_data.be;
  end

  // Write an arrival into the lowest free entry. The port holds a credit for every free entry
  // and every free data slot, so both are always there.
  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = '0;
        free_entry[e] = 1'b1;
      end
    end
  end

  assign write_entry = arrive_valid ? free_entry : '0;

  // a store also takes the lowest free data slot
  always_comb begin
    free_slot = '0;
    for (int d = SLOTS - 1; d >= 0; d--) begin
      if (!slot_valid[d]) begin
        free_slot = '0;
        free_slot[d] = 1'b1;
      end
    end
  end

  assign write_slot = arrive_valid && arrive_request.write ? free_slot : '0;

  always_comb begin
    free_index = '0;
    for (int d = 0; d < SLOTS; d++) begin
      if (free_slot[d]) begin
        free_index = SLOT_BITS'(d);
      end
    end
  end

  assign arrive_control.write = arrive_request.write;
  assign arrive_control.tag = arrive_request.tag;
  assign arrive_control.set = arrive_request.set;
  assign arrive_control.beat = arrive_request.beat;
  assign arrive_control.id = arrive_request.id;
  assign arrive_data.wdata = arrive_request.wdata;
  assign arrive_data.be = arrive_request.be;

  // An entry leaving in this cycle may still be marked as waited for, because its valid bit
  // drops at the same edge.
  always_comb begin
    for (int f = 0; f < ENTRIES; f++) begin
      same_slice[f] = valid[f] & |(entry_slice[f] & arrive_slice);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      slot_valid <= '0;
    end else begin
      valid <= (valid & ~select) | write_entry;
      slot_valid <= (slot_valid & ~slot_select) | write_slot;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic                 entry_clock;
    control_t             stored_control;
    logic [SLICES-1:0]    stored_slice;
    logic [SLOT_BITS-1:0] stored_index;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_control <= arrive_control;
      stored_slice <= arrive_slice;
      stored_index <= free_index;
    end

    assign control[e] = stored_control;
    assign entry_slice[e] = stored_slice;

    // a load holds no data slot
    always_comb begin
      entry_slot[e] = '0;
      entry_slot[e][stored_index] = stored_control.write;
    end

    // mark older entries to the same slice
    for (genvar f = 0; f < ENTRIES; f++) begin : order
      if (f == e) begin : self
        assign waits[e][f] = 1'b0;
      end else begin : other
        logic waiting;

        always_ff @(posedge clk) begin
          if (write_entry[e]) begin
            waiting <= same_slice[f];
          end else if (write_entry[f]) begin
            waiting <= 1'b0;
          end
        end

        assign waits[e][f] = waiting;
      end
    end

    // Each pair keeps one bit, set when the lower entry is the older one.
    for (genvar f = e + 1; f < ENTRIES; f++) begin : age
      logic lower_older;

      always_ff @(posedge clk) begin
        if (write_entry[f]) begin
          lower_older <= 1'b1;
        end else if (write_entry[e]) begin
          lower_older <= 1'b0;
        end
      end

      assign older[e][f] = lower_older;
      assign older[f][e] = ~lower_older;
    end

    assign older[e][e] = 1'b0;
  end

  for (genvar d = 0; d < SLOTS; d++) begin : data_slot
    logic        slot_clock;
    store_data_t stored_data;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[d]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_data <= arrive_data;
    end

    assign slot_data[d] = stored_data;
  end

  // find the second oldest entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      second[e] = valid[e] & ~oldest[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (valid[f] && !oldest[f] && older[f][e]) begin
          second[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    second_slice = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      second_slice = second_slice | (entry_slice[e] & {SLICES{second[e]}});
    end
  end

  // Only a first-round grant takes the oldest entry, since the second round leaves its slice alone.
  always_comb begin
    if (!grant_first && |oldest) begin
      oldest_next = oldest;
      first_next = first_slice;
    end else if (grant_first && |second) begin
      oldest_next = second;
      first_next = second_slice;
    end else begin
      oldest_next = write_entry;
      first_next = arrive_valid ? arrive_slice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest <= '0;
      first_slice <= '0;
    end else begin
      oldest <= oldest_next;
      first_slice <= first_next;
    end
  end

endmodule
