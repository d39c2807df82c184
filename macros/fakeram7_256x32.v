// Simulation model of fakeram7_256x32
module fakeram7_256x32 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]   wd_in,
  output reg  [31:0]   rd_out
);

  reg [31:0] mem [0:255];

  // Start from random bits on request
  // Real arrays power up random, and the default all-zero start has good parity.
  integer row;
  initial begin
    if ($test$plusargs("sram_random")) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] = $random;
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
