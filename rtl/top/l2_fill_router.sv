// Fill router
module l2_fill_router
  import l2_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [4:0]           in_tag,
  input  logic [1:0]           in_beat,
  input  logic [DATA_BITS-1:0] in_data,
  output logic [SLICES-1:0]    fill_valid,
  input  logic [SLICES-1:0]    fill_ready,
  output logic [1:0][1:0]           fill_entry,
  output logic [1:0][1:0]           fill_beat,
  output logic [1:0][DATA_BITS-1:0] fill_data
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

  // decode the slice from the tag
  always_comb begin
    incoming_target = '0;
    incoming_target[in_tag[4:2]] = 1'b1;
  end

  assign incoming.entry = in_tag[1:0];
  assign incoming.beat = in_beat;
  assign incoming.data = in_data;

  // detect transfers
  assign in_fire = in_valid & in_ready;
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
      in_ready <= 1'b0;
    end else begin
      if (main_from_skid) begin
        fill_valid <= skid_target;
      end else if (main_load) begin
        fill_valid <= incoming_target;
      end else if (out_fire) begin
        fill_valid <= '0;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  // The beat is held twice, once for the west columns and once for the east ones, so that
  // neither copy has to reach all eight slices.
  always_ff @(posedge main_clock) begin
    for (int half = 0; half < 2; half++) begin
      if (skid_valid) begin
        fill_entry[half] <= skid.entry;
        fill_beat[half] <= skid.beat;
        fill_data[half] <= skid.data;
      end else begin
        fill_entry[half] <= incoming.entry;
        fill_beat[half] <= incoming.beat;
        fill_data[half] <= incoming.data;
      end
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
