// Memory channel
module l2_memory_channel
  import l2_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,
  input  logic                                         walk_done,
  // column buses
  input  logic [COLUMNS-1:0]                           column_miss_valid,
  output logic [COLUMNS-1:0]                           column_miss_ready,
  input  logic [COLUMNS-1:0][LINE_BITS+2:0]            column_miss,
  input  logic [COLUMNS-1:0]                           column_evict_valid,
  output logic [COLUMNS-1:0]                           column_evict_ready,
  input  logic [COLUMNS-1:0][LINE_BITS+DATA_BITS+2:0]  column_evict,
  output logic [SLICES-1:0]                            evict_delivered,
  // fills to the slices
  output logic [SLICES-1:0]                            fill_valid,
  input  logic [SLICES-1:0]                            fill_ready,
  output logic [1:0][1:0]                              fill_entry,
  output logic [1:0][1:0]                              fill_beat,
  output logic [1:0][DATA_BITS-1:0]                    fill_data,
  // memory ports
  output logic                                         mem_miss_valid,
  input  logic                                         mem_miss_ready,
  output logic [39:6]                                  mem_miss_addr,
  output logic [4:0]                                   mem_miss_tag,
  input  logic                                         mem_fill_valid,
  output logic                                         mem_fill_ready,
  input  logic [4:0]                                   mem_fill_tag,
  input  logic [1:0]                                   mem_fill_beat,
  input  logic [DATA_BITS-1:0]                         mem_fill_data,
  output logic                                         mem_evict_valid,
  input  logic                                         mem_evict_ready,
  output logic [39:6]                                  mem_evict_addr,
  output logic [1:0]                                   mem_evict_beat,
  output logic [DATA_BITS-1:0]                         mem_evict_data
);

  typedef struct packed {
    logic [1:0]           column;
    logic                 north;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           entry;
  } miss_t;

  typedef struct packed {
    logic [1:0]           column;
    logic                 north;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           beat;
    logic [DATA_BITS-1:0] data;
  } evict_t;

  typedef struct packed {
    logic [4:0]           tag;
    logic [1:0]           beat;
    logic [DATA_BITS-1:0] data;
  } fill_t;

  miss_t [COLUMNS-1:0]   miss_in;
  evict_t [COLUMNS-1:0]  evict_in;
  logic [COLUMNS-1:0]    evict_last;
  miss_t                 miss;
  evict_t                evict;
  logic                  miss_register;
  logic                  evict_register;
  logic [SLICE_BITS-1:0] evict_slice;
  fill_t                 pin_arrival;
  fill_t                 pin_fill;
  fill_t                 pin_skid;
  logic                  pin_valid;
  logic                  pin_skid_valid;
  logic                  pin_skid_valid_next;
  logic                  pin_ready;
  logic                  pin_in_fire;
  logic                  pin_out_fire;
  logic                  pin_main_load;
  logic                  pin_skid_load;
  logic                  pin_clock;
  logic                  pin_skid_clock;
  logic                  router_ready;

  // tag each column bus with its column
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    assign miss_in[c] = {2'(c), column_miss[c]};
    assign evict_in[c] = {2'(c), column_evict[c]};
    assign evict_last[c] = &column_evict[c][DATA_BITS+1:DATA_BITS];
  end

  // merge misses at the pins
  l2_merge_skid #(
    .INPUTS (COLUMNS),
    .WIDTH  ($bits(miss_t))
  ) u_miss (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (column_miss_valid),
    .in_last   ('1),
    .in_allow  ('1),
    .in_data   (miss_in),
    .in_ready  (column_miss_ready),
    .out_valid (miss_register),
    .out_ready (mem_miss_ready),
    .out_data  (miss)
  );

  // The synchronised reset asserts asynchronously, so both valids fall as soon as rst_n does.
  assign mem_miss_valid = miss_register & reset_n;
  assign mem_evict_valid = evict_register & reset_n;

  assign mem_miss_addr = {miss.line, miss.north, miss.column};
  assign mem_miss_tag = {miss.north, miss.column, miss.entry};

  // merge evicts at the pins, one whole line at a time
  l2_merge_skid #(
    .INPUTS (COLUMNS),
    .WIDTH  ($bits(evict_t))
  ) u_evict (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (column_evict_valid),
    .in_last   (evict_last),
    .in_allow  ('1),
    .in_data   (evict_in),
    .in_ready  (column_evict_ready),
    .out_valid (evict_register),
    .out_ready (mem_evict_ready),
    .out_data  (evict)
  );

  assign evict_slice = {evict.north, evict.column};
  assign mem_evict_addr = {evict.line, evict_slice};
  assign mem_evict_beat = evict.beat;
  assign mem_evict_data = evict.data;

  // report each beat that the agent took to its column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evict_delivered <= '0;
    end else begin
      evict_delivered <= '0;
      if (mem_evict_valid && mem_evict_ready) begin
        evict_delivered[evict_slice] <= 1'b1;
      end
    end
  end

  // Fills are registered at the pins and again at the router, which sits nearer the slices.
  // Both stages hold two beats, so either ready comes from a flop.
  assign pin_in_fire = mem_fill_valid & mem_fill_ready;
  assign pin_out_fire = pin_valid & router_ready;
  assign pin_main_load = (pin_skid_valid & pin_out_fire) | (pin_in_fire & ~pin_skid_valid & (~pin_valid | pin_out_fire));
  assign pin_skid_load = pin_in_fire & pin_valid & ~pin_out_fire;
  assign pin_skid_valid_next = pin_skid_load | (pin_skid_valid & ~pin_out_fire);
  assign pin_arrival = {mem_fill_tag, mem_fill_beat, mem_fill_data};

  // The synchronised reset asserts asynchronously, so ready falls as soon as rst_n does.
  assign mem_fill_ready = pin_ready & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_skid_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= pin_skid_valid | pin_in_fire | (pin_valid & ~pin_out_fire);
      pin_skid_valid <= pin_skid_valid_next;
      pin_ready <= walk_done & ~pin_skid_valid_next;
    end
  end

  l2_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_main_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_fill <= pin_skid_valid ? pin_skid : pin_arrival;
  end

  l2_clock_gate u_pin_skid_gate (
    .clk         (clk),
    .enable      (pin_skid_load),
    .test_enable (scan_en),
    .gated_clk   (pin_skid_clock)
  );

  always_ff @(posedge pin_skid_clock) begin
    pin_skid <= pin_arrival;
  end

  // route fills to the slices
  l2_fill_router u_fill (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (pin_valid),
    .in_ready   (router_ready),
    .in_tag     (pin_fill.tag),
    .in_beat    (pin_fill.beat),
    .in_data    (pin_fill.data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_entry (fill_entry),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data)
  );

endmodule
