// Pseudo-LRU state
module l2_plru
  import l2_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [SET_BITS-1:0] read_set,
  output logic [2:0]          read_bits,
  input  logic                update,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [WAY_BITS-1:0] update_way
);

  localparam int SETS = 1 << SET_BITS;

  logic [SETS-1:0][2:0] bits;
  logic [2:0] touched;

  // Point the tree away from the way just used
  always_comb begin
    touched = bits[update_set];
    if (update_way[1]) begin
      touched[0] = 1'b0;
      touched[2] = !update_way[0];
    end else begin
      touched[0] = 1'b1;
      touched[1] = !update_way[0];
    end
  end

  assign read_bits = bits[read_set];

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic set_clock;
    logic [2:0] stored;

    assign bits[set] = stored;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update && update_set == SET_BITS'(set)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= touched;
      end
    end
  end

endmodule
