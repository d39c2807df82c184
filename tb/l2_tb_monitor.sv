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

  // Response turn at each port
  // Which sources hold a response is not seen at the ports. A test that has let the responses of
  // a port settle in its slots calls hold_open, and from then on every response that the port
  // sends must come from the first source in the turn that still holds one of them.
  int turn [PORTS] = '{default: 0};
  int open_source [PORTS][int];
  int held [PORTS][SOURCES];
  int passed [PORTS][SOURCES];
  int offered_id [PORTS] = '{default: -1};
  bit turn_in_reset = 1;

  // Count the open responses of a port as held, at most slots of each source
  function automatic void hold_open(int port, int slots);
    int total = 0;
    int id;
    for (int source = 0; source < SOURCES; source++) begin
      held[port][source] = 0;
      passed[port][source] = 0;
    end
    if (open_source[port].first(id) == 1) begin
      do begin
        if (held[port][open_source[port][id]] < slots) begin
          held[port][open_source[port][id]]++;
          total++;
        end
      end while (open_source[port].next(id) == 1);
    end
    offered_id[port] = l2_tb.rsp_valid[port] ? int'(l2_tb.rsp_id[port]) : -1;
    $display("cycle %0d: port %0d holds %0d responses for the turn check", cycle, port, total);
  endfunction

  function automatic int held_total(int port);
    int total = 0;
    for (int source = 0; source < SOURCES; source++) begin
      total += held[port][source];
    end
    return total;
  endfunction

  // Check a response against the turn and its bound
  // The response offered when the holding began was chosen before, so it skips the turn check.
  function automatic void check_turn(int port, int id, int source);
    if (id != offered_id[port]) begin
      for (int other = turn[port]; other != source; other = (other + 1) % SOURCES) begin
        if (held[port][other] > 0) begin
          fail($sformatf("port %0d sent id %0d of %s while %s held a response ahead of it", port,
                         id, source_name(source), source_name(other)));
        end
      end
    end
    offered_id[port] = -1;
    if (held[port][source] > 0) begin
      held[port][source]--;
    end
    passed[port][source] = 0;
    for (int other = 0; other < SOURCES; other++) begin
      if (other != source && held[port][other] > 0) begin
        passed[port][other]++;
        if (passed[port][other] > SOURCES - 1) begin
          fail($sformatf("port %0d sent %0d responses while %s held one", port,
                         passed[port][other], source_name(other)));
        end
      end
    end
    turn[port] = (source + 1) % SOURCES;
  endfunction

  // Follow requests and responses at every port
  // A transfer at the first edge with rst_n low still belongs to the time before the reset.
  always @(posedge clk) begin
    if (!turn_in_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        automatic int id = int'(l2_tb.rsp_id[port]);
        if (rsp_valid[port] && l2_tb.rsp_ready[port] && open_source[port].exists(id)) begin
          check_turn(port, id, open_source[port][id]);
          open_source[port].delete(id);
        end
        if (l2_tb.req_valid[port] && req_ready[port]) begin
          open_source[port][int'(l2_tb.req_id[port])] =
            response_source(l2_tb.req_write[port], l2_tb.req_addr[port]);
        end
      end
    end

    // Start the turn at slice 0 after a core reset
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        turn[port] = 0;
        open_source[port].delete();
        offered_id[port] = -1;
        for (int source = 0; source < SOURCES; source++) begin
          held[port][source] = 0;
        end
      end
    end
    turn_in_reset = !rst_n;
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
