// Reset synchronisers and walk tracking
module l2_reset_control
  import l2_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic [SLICES-1:0] slice_ready,
  output logic              core_reset_n,
  output logic              apb_reset_n,
  output logic              walk_done
);

  logic [SLICES-1:0] slice_walked;

  l2_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_n)
  );

  l2_reset_sync u_apb_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_reset_n)
  );

  // A slice has finished its walk once its ready, as registered beside the arbiter, has risen
  // after the reset.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_walked <= '0;
      walk_done <= 1'b0;
    end else begin
      slice_walked <= slice_walked | slice_ready;
      walk_done <= &slice_walked;
    end
  end

endmodule
