// Requester port request buffer
module l2_request_port
  import l2_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                reset_n,
  input  logic                                                scan_en,
  input  logic                                                walk_done,
  // requester
  input  logic                                                req_valid,
  output logic                                                req_ready,
  input  logic                                                req_write,
  input  logic [39:4]                                         req_addr,
  input  logic [DATA_BITS-1:0]                                req_wdata,
  input  logic [BYTE_ENABLES-1:0]                             req_be,
  input  logic [ID_BITS-1:0]                                  req_id,
  // to the arbiter
  output logic [REQUEST_ENTRIES-1:0]                          candidate,
  output logic [REQUEST_ENTRIES-1:0][SLICES-1:0]              entry_slice,
  output logic [REQUEST_ENTRIES-1:0][REQUEST_ENTRIES-1:0]     entry_older,
  input  logic [REQUEST_ENTRIES-1:0]                          grant,
  // grant register
  output logic [SLICES-1:0]                                   grant_slice,
  output request_t                                            grant_request
);

  localparam int ENTRIES = REQUEST_ENTRIES;

  request_t                            incoming;
  logic [SLICES-1:0]                   incoming_slice;
  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0]                  remaining;
  logic [ENTRIES-1:0]                  free_entry;
  logic [ENTRIES-1:0]                  write_entry;
  logic [ENTRIES-1:0]                  same_slice;
  logic [ENTRIES-1:0][ENTRIES-1:0]     waits;
  request_t [ENTRIES-1:0]              payload;
  request_t                            granted_payload;
  logic [SLICES-1:0]                   granted_slice;
  logic                                accept;
  logic                                granted;
  logic                                grant_clock;

  // split the address
  assign incoming.write = req_write;
  assign incoming.tag = req_addr[39:15];
  assign incoming.set = req_addr[14:9];
  assign incoming.beat = req_addr[5:4];
  assign incoming.wdata = req_wdata;
  assign incoming.be = req_be;
  assign incoming.id = req_id;

  always_comb begin
    incoming_slice = '0;
    incoming_slice[req_addr[8:6]] = 1'b1;
  end

  // write the lowest free entry
  assign accept = req_valid & req_ready;

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = '0;
        free_entry[e] = 1'b1;
      end
    end
  end

  assign write_entry = accept ? free_entry : '0;
  assign remaining = valid & ~grant;
  assign granted = |grant;

  // find older entries to the same slice
  always_comb begin
    for (int f = 0; f < ENTRIES; f++) begin
      same_slice[f] = remaining[f] & |(entry_slice[f] & incoming_slice);
    end
  end

  // An entry granted in this cycle leaves at this edge, so a full buffer that gets a grant stays ready.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      req_ready <= 1'b0;
    end else begin
      valid <= remaining | write_entry;
      req_ready <= walk_done & (~&(valid | write_entry) | granted);
    end
  end

  // store entries, their order and age
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic              entry_clock;
    request_t          stored_request;
    logic [SLICES-1:0] stored_slice;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_request <= incoming;
      stored_slice <= incoming_slice;
    end

    assign payload[e] = stored_request;
    assign entry_slice[e] = stored_slice;

    // An entry waits for every older entry of its port that goes to the same slice.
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

      assign entry_older[e][f] = lower_older;
      assign entry_older[f][e] = ~lower_older;
    end

    assign entry_older[e][e] = 1'b0;
    assign candidate[e] = valid[e] & ~|(waits[e] & valid);
  end

  // load the grant register
  always_comb begin
    granted_payload = '0;
    granted_slice = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (grant[e]) begin
        granted_payload = granted_payload | payload[e];
        granted_slice = granted_slice | entry_slice[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_slice <= '0;
    end else begin
      grant_slice <= granted_slice;
    end
  end

  l2_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    grant_request <= granted_payload;
  end

endmodule
