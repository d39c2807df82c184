// Fill router
module l2_fill_router
  import l2_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 walk_done,
  input  logic                 mem_fill_valid,
  output logic                 mem_fill_ready,
  input  logic [4:0]           mem_fill_tag,
  input  logic [1:0]           mem_fill_beat,
  input  logic [DATA_BITS-1:0] mem_fill_data,
  output logic [SLICES-1:0]    fill_valid,
  input  logic [SLICES-1:0]    fill_ready,
  output logic [1:0]           fill_entry,
  output logic [1:0]           fill_beat,
  output logic [DATA_BITS-1:0] fill_data
);

  typedef struct packed {
    logic [1:0]           entry;
    logic [1:0]           beat;
    logic [DATA_BITS-1:0] data;
  } fill_t;

  logic [SLICES-1:0] incoming_target;
  fill_t             incoming;
  logic              in_fire;
  logic              out_fire;
  logic              main_busy;
  logic              main_load;
  logic              main_from_skid;
  logic              skid_valid;
  logic              skid_valid_next;
  logic              skid_load;
  logic [SLICES-1:0] skid_target;
  fill_t             skid;
  logic              main_clock;
  logic              skid_clock;
  logic              ready_register;

  // decode the slice from the tag
  always_comb begin
    incoming_target = '0;
    incoming_target[mem_fill_tag[4:2]] = 1'b1;
  end

  assign incoming.entry = mem_fill_tag[1:0];
  assign incoming.beat = mem_fill_beat;
  assign incoming.data = mem_fill_data;

  // The synchronised reset asserts asynchronously, so ready falls as soon as rst_n does.
  assign mem_fill_ready = ready_register & reset_n;

  // detect transfers
  assign in_fire = mem_fill_valid & mem_fill_ready;
  assign main_busy = |fill_valid;
  assign out_fire = |(fill_valid & fill_ready);

  // fill the main register, then the skid
  assign main_from_skid = skid_valid & out_fire;
  assign main_load = main_from_skid | (in_fire & ~skid_valid & (~main_busy | out_fire));
  assign skid_load = in_fire & main_busy & ~out_fire;
  assign skid_valid_next = skid_load | (skid_valid & ~out_fire);

  // The valid to each slice is its own flop, so that the slices see no decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= '0;
      skid_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (main_from_skid) begin
        fill_valid <= skid_target;
      end else if (main_load) begin
        fill_valid <= incoming_target;
      end else if (out_fire) begin
        fill_valid <= '0;
      end
      skid_valid <= skid_valid_next;
      ready_register <= walk_done & ~skid_valid_next;
    end
  end

  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      fill_entry <= skid.entry;
      fill_beat <= skid.beat;
      fill_data <= skid.data;
    end else begin
      fill_entry <= incoming.entry;
      fill_beat <= incoming.beat;
      fill_data <= incoming.data;
    end
  end

  l2_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
    skid_target <= incoming_target;
  end

endmodule
