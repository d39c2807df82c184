// Simulation model of fakeram7_64x28
module fakeram7_64x28 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [5:0]   addr_in,
  input  wire [27:0]   wd_in,
  output reg  [27:0]   rd_out
);

  reg [27:0] mem [0:63];

  // Start from random bits on request
  // Real arrays power up random, and the default all-zero start has good parity.
  integer row;
  reg [31:0] bits;
  initial begin
    if ($test$plusargs("sram_random")) begin
      for (row = 0; row < 64; row = row + 1) begin
        bits = $random;
        mem[row] = bits[27:0];
      end
    end
  end

  // Read before write, output held while disabled
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
