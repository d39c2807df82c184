// Control outputs after reset
`timescale 1ns/1ps

module reset_tb;

  import l2_pkg::*;

  localparam real CLK_NS = 0.888;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_CYCLES = 60;
  localparam int SETTLE_CYCLES = 12;
  localparam int AFTER_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   unknown_count = 0;
  int   unknown_samples [string];
  int   ready_count = 0;

  // Report each output at its first unknown cycle, and count the rest
  task automatic report_unknown(input string name, input int cycle);
    unknown_count++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      $display("reset: %s is unknown at cycle %0d", name, cycle);
    end
    unknown_samples[name]++;
  endtask

  // A port in reset must not offer to accept a transfer
  task automatic report_ready(input string name, input int cycle);
    if (ready_count == 0) $display("reset: %s is not 0 at cycle %0d of reset", name, cycle);
    ready_count++;
  endtask

  `include "ports.svh"

`ifdef TOP_LEVEL
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  always #(PCLK_NS / 2) pclk = ~pclk;

  l2_top dut (.*);
`else
  l2_slice dut (.*);
`endif

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    $display("reset: %0d control outputs, reset for %0d cycles, then %0d cycles", CONTROL_OUTPUTS,
             RESET_CYCLES, AFTER_CYCLES);

    // Hold both resets, and check the outputs once the reset has reached every register
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_CYCLES - SETTLE_CYCLES) begin
        check_controls(cycle - RESET_CYCLES);
        check_ready_low(cycle - RESET_CYCLES);
      end
    end

    // Release both resets, and keep checking through the walk that clears the tags
    rst_n = 1'b1;
`ifdef TOP_LEVEL
    presetn = 1'b1;
`endif
    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
      if (cycle % 100 == 99) $display("reset: %0d of %0d cycles after reset", cycle + 1, AFTER_CYCLES);
    end

    if (ready_count != 0) begin
      $display("reset: FAIL a ready output was not 0 in %0d samples during reset", ready_count);
    end
    foreach (unknown_samples[name]) begin
      $display("reset: FAIL %s unknown in %0d of %0d cycles", name, unknown_samples[name], SETTLE_CYCLES + AFTER_CYCLES);
    end
    if (unknown_count != 0) begin
      $display("reset: FAIL %0d of %0d control outputs unknown", unknown_samples.num(), CONTROL_OUTPUTS);
    end
    if (ready_count != 0 || unknown_count != 0) begin
      $fatal(1);
    end
    $display("reset: PASS %0d control outputs known in every cycle checked", CONTROL_OUTPUTS);
    $finish;
  end

endmodule
