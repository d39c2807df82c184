// APB requester
`timescale 1ns / 1ps
module l2_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import l2_tb_pkg::*;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    int waits;
    bit dropped;
  } access_t;

  access_t queued[$];
  access_t active;
  access_t result;
  int started = 0;
  int completed = 0;
  bit access_open = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Run one access
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit error, output int waits,
                        output bit dropped);
    access_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    queued.push_back(request);
    ticket = started + queued.size();
    while (completed < ticket) begin
      @(posedge pclk);
    end
    rdata = result.rdata;
    error = result.error;
    waits = result.waits;
    dropped = result.dropped;
  endtask

  function automatic void finish_access(bit dropped);
    result = active;
    result.rdata = apb_prdata;
    result.error = apb_pslverr;
    result.dropped = dropped;
    if (trace) begin
      $display("cycle %0d: APB %s %h data %h prdata %h pslverr %0d waits %0d%s", cycle,
               active.write ? "write" : "read", active.address, active.wdata, apb_prdata,
               apb_pslverr, active.waits, dropped ? " dropped" : "");
    end
    completed++;
    access_open = 0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endfunction

  always @(posedge pclk) begin

    // Drop the open access at presetn
    if (!presetn) begin
      if (access_open) begin
        finish_access(1);
      end
    end else if (access_open && !apb_penable) begin
      apb_penable <= 1'b1;
    end else if (access_open) begin
      if (apb_pready) begin
        finish_access(0);
      end else begin
        active.waits++;
      end
    end

    // Start the next access
    if (presetn && !access_open && !apb_psel && queued.size() > 0) begin
      active = queued.pop_front();
      active.waits = 0;
      started++;
      access_open = 1;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= active.write;
      apb_paddr <= active.address;
      apb_pwdata <= active.write ? active.wdata : $urandom;
    end
  end

endmodule
