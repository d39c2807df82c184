// Reset and interface monitor
`timescale 1ns / 1ps
module l2_tb_monitor (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic req_ready [l2_tb_pkg::PORTS],
  input  logic rsp_valid [l2_tb_pkg::PORTS],
  input  logic mem_miss_valid,
  input  logic mem_fill_ready,
  input  logic mem_evict_valid,
  input  logic apb_pready,
  input  logic apb_pslverr,
  input  logic apb_irq
);

  import l2_tb_pkg::*;

  // The walk writes 64 sets one a cycle, so ready stays low for at least 64 edges.
  localparam int WALK_MIN = 64;
  localparam int WALK_LIMIT = 102;

  int low_edges = 0;
  int high_edges = 0;
  bit seen_ready [PORTS] = '{default: 0};
  int apb_low_edges = 0;
  int irq_disabled_edges = 0;

  function automatic void check_core_quiet(string when);
    for (int port = 0; port < PORTS; port++) begin
      if (req_ready[port] || rsp_valid[port]) begin
        fail($sformatf("port %0d shows ready %0d, response valid %0d %s", port, req_ready[port],
                       rsp_valid[port], when));
      end
    end
    if (mem_miss_valid || mem_evict_valid || mem_fill_ready) begin
      fail($sformatf("memory channel shows miss %0d, evict %0d, fill ready %0d %s",
                     mem_miss_valid, mem_evict_valid, mem_fill_ready, when));
    end
  endfunction

  // Check core reset and walk
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (low_edges > 0) begin
        check_core_quiet("while rst_n is 0");
      end
      low_edges++;
      high_edges = 0;
      core_ready = 0;
      seen_ready = '{default: 0};
    end else if (!core_ready) begin
      low_edges = 0;
      high_edges++;
      if (high_edges <= WALK_MIN) begin
        check_core_quiet("during the reset walk");
      end
      for (int port = 0; port < PORTS; port++) begin
        if (req_ready[port]) begin
          seen_ready[port] = 1;
        end
      end
      if (seen_ready.and()) begin
        core_ready = 1;
        $display("cycle %0d: ports ready %0d cycles after rst_n rose", cycle, high_edges);
      end
      if (!core_ready && high_edges > WALK_LIMIT) begin
        fail($sformatf("ports not ready %0d cycles after rst_n rose", high_edges));
      end
    end
  end

  // Check APB reset and interrupt
  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_low_edges > 0 && (apb_pready || apb_pslverr || apb_irq)) begin
        fail($sformatf("APB shows pready %0d, pslverr %0d, irq %0d while presetn is 0",
                       apb_pready, apb_pslverr, apb_irq));
      end
      apb_low_edges++;
    end else begin
      apb_low_edges = 0;
    end
    if (irq_enabled) begin
      irq_disabled_edges = 0;
    end else begin
      irq_disabled_edges++;
      if (irq_disabled_edges > 2 && apb_irq && presetn) begin
        fail("apb_irq is 1 while IRQ_ENABLE is 0");
      end
    end
  end

endmodule
