// Reset synchroniser
module l2_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first;

  // Assert asynchronously and release on clk; these two flops stay off the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      sync_rst_n <= first;
    end
  end

endmodule
