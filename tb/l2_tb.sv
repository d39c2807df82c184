// Niter-L2 top-level testbench
`timescale 1ns / 1ps

module l2_tb;

  import l2_tb_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  // Requester ports
  logic         req_valid [PORTS];
  logic         req_ready [PORTS];
  logic         req_write [PORTS];
  logic [39:0]  req_addr [PORTS];
  logic [127:0] req_wdata [PORTS];
  logic [15:0]  req_be [PORTS];
  logic [5:0]   req_id [PORTS];
  logic         rsp_valid [PORTS];
  logic         rsp_ready [PORTS];
  logic [127:0] rsp_data [PORTS];
  logic [5:0]   rsp_id [PORTS];
  logic         rsp_err [PORTS];

  // Memory channel
  logic         mem_miss_valid;
  logic         mem_miss_ready;
  logic [39:6]  mem_miss_addr;
  logic [4:0]   mem_miss_tag;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [4:0]   mem_fill_tag;
  logic [1:0]   mem_fill_beat;
  logic [127:0] mem_fill_data;
  logic         mem_evict_valid;
  logic         mem_evict_ready;
  logic [39:6]  mem_evict_addr;
  logic [1:0]   mem_evict_beat;
  logic [127:0] mem_evict_data;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // Generate clk and pclk
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  l2_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .core0_req_valid  (req_valid[0]),
    .core0_req_ready  (req_ready[0]),
    .core0_req_write  (req_write[0]),
    .core0_req_addr   (req_addr[0]),
    .core0_req_wdata  (req_wdata[0]),
    .core0_req_be     (req_be[0]),
    .core0_req_id     (req_id[0]),
    .core0_rsp_valid  (rsp_valid[0]),
    .core0_rsp_ready  (rsp_ready[0]),
    .core0_rsp_data   (rsp_data[0]),
    .core0_rsp_id     (rsp_id[0]),
    .core0_rsp_err    (rsp_err[0]),
    .core1_req_valid  (req_valid[1]),
    .core1_req_ready  (req_ready[1]),
    .core1_req_write  (req_write[1]),
    .core1_req_addr   (req_addr[1]),
    .core1_req_wdata  (req_wdata[1]),
    .core1_req_be     (req_be[1]),
    .core1_req_id     (req_id[1]),
    .core1_rsp_valid  (rsp_valid[1]),
    .core1_rsp_ready  (rsp_ready[1]),
    .core1_rsp_data   (rsp_data[1]),
    .core1_rsp_id     (rsp_id[1]),
    .core1_rsp_err    (rsp_err[1]),
    .core2_req_valid  (req_valid[2]),
    .core2_req_ready  (req_ready[2]),
    .core2_req_write  (req_write[2]),
    .core2_req_addr   (req_addr[2]),
    .core2_req_wdata  (req_wdata[2]),
    .core2_req_be     (req_be[2]),
    .core2_req_id     (req_id[2]),
    .core2_rsp_valid  (rsp_valid[2]),
    .core2_rsp_ready  (rsp_ready[2]),
    .core2_rsp_data   (rsp_data[2]),
    .core2_rsp_id     (rsp_id[2]),
    .core2_rsp_err    (rsp_err[2]),
    .core3_req_valid  (req_valid[3]),
    .core3_req_ready  (req_ready[3]),
    .core3_req_write  (req_write[3]),
    .core3_req_addr   (req_addr[3]),
    .core3_req_wdata  (req_wdata[3]),
    .core3_req_be     (req_be[3]),
    .core3_req_id     (req_id[3]),
    .core3_rsp_valid  (rsp_valid[3]),
    .core3_rsp_ready  (rsp_ready[3]),
    .core3_rsp_data   (rsp_data[3]),
    .core3_rsp_id     (rsp_id[3]),
    .core3_rsp_err    (rsp_err[3]),
    .mem_miss_valid   (mem_miss_valid),
    .mem_miss_ready   (mem_miss_ready),
    .mem_miss_addr    (mem_miss_addr),
    .mem_miss_tag     (mem_miss_tag),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_ready   (mem_fill_ready),
    .mem_fill_tag     (mem_fill_tag),
    .mem_fill_beat    (mem_fill_beat),
    .mem_fill_data    (mem_fill_data),
    .mem_evict_valid  (mem_evict_valid),
    .mem_evict_ready  (mem_evict_ready),
    .mem_evict_addr   (mem_evict_addr),
    .mem_evict_beat   (mem_evict_beat),
    .mem_evict_data   (mem_evict_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    l2_tb_requester #(
      .PORT (port)
    ) requester (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (req_valid[port]),
      .req_ready (req_ready[port]),
      .req_write (req_write[port]),
      .req_addr  (req_addr[port]),
      .req_wdata (req_wdata[port]),
      .req_be    (req_be[port]),
      .req_id    (req_id[port]),
      .rsp_valid (rsp_valid[port]),
      .rsp_ready (rsp_ready[port]),
      .rsp_data  (rsp_data[port]),
      .rsp_id    (rsp_id[port]),
      .rsp_err   (rsp_err[port])
    );
  end

  l2_tb_memory memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_miss_valid  (mem_miss_valid),
    .mem_miss_ready  (mem_miss_ready),
    .mem_miss_addr   (mem_miss_addr),
    .mem_miss_tag    (mem_miss_tag),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_tag    (mem_fill_tag),
    .mem_fill_beat   (mem_fill_beat),
    .mem_fill_data   (mem_fill_data),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (mem_evict_ready),
    .mem_evict_addr  (mem_evict_addr),
    .mem_evict_beat  (mem_evict_beat),
    .mem_evict_data  (mem_evict_data)
  );

  l2_tb_apb apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  l2_tb_monitor monitor (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .mem_miss_valid  (mem_miss_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_evict_valid (mem_evict_valid),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq)
  );

  l2_tb_tests tests (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn),
    .apb_irq (apb_irq)
  );

endmodule
