// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 24;
  parameter int EXTRA_BITS = 64;
  localparam int MAX_BITS = 1024;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] table_words [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  logic        pattern [CHAINS][MAX_BITS];
  int          errors [CHAINS];
  string       table_file;
  int          longest;
  int          total_bits;
  int          failed;

  // Hold every functional input open, so that nothing but the scan path can set the outputs.
`ifdef TOP_LEVEL
  l2_top dut (
    .clk     (clk),
    .pclk    (clk),
    .rst_n   (1'b1),
    .presetn (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`else
  l2_slice dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // Give each chain its own sequence from a 16-bit LFSR seeded by the chain number
  function automatic void fill_pattern(int chain, int bits);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 40503 + 1);
    for (int index = 0; index < bits; index++) begin
      pattern[chain][index] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan shift: FAIL no +chains= table");
      $fatal(1);
    end
    table_words = '{default: 32'hffff_ffff};
    $readmemh(table_file, table_words);

    // Read the lengths and inversions that the netlist trace found
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_words[chain] === 32'hffff_ffff || $isunknown(table_words[chain])) begin
        $display("scan shift: FAIL no length for chain %0d in %s", chain, table_file);
        $fatal(1);
      end
      length[chain] = table_words[chain][15:0];
      invert[chain] = table_words[chain][16];
      if (length[chain] > longest) longest = length[chain];
    end
    total_bits = longest + EXTRA_BITS;
    if (total_bits > MAX_BITS) begin
      $display("scan shift: FAIL chains of %0d flops exceed the bench", longest);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_pattern(chain, total_bits);
      errors[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d, shifting %0d bits", CHAINS, longest, total_bits);

    // Drive each bit at the falling edge and compare scan_out before the next rising edge
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (errors[chain] == 0) begin
              $display("scan shift: chain %0d bit %0d out %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], pattern[chain][cycle - length[chain]] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 100 == 99) $display("scan shift: %0d of %0d cycles", cycle + 1, total_bits);
      @(negedge clk);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("scan shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                 total_bits - length[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS %0d chains, each after exactly its own length", CHAINS);
    $finish;
  end

endmodule
