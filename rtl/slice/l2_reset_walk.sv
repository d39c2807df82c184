// Tag clear after reset
module l2_reset_walk
  import l2_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                active,
  output logic [SET_BITS-1:0] set
);

  // Walk every set once, both copies in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      set <= '0;
    end else if (active) begin
      set <= set + 1'b1;
      active <= set != SET_BITS'((1 << SET_BITS) - 1);
    end
  end

endmodule
