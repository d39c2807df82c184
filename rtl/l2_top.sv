// Niter-L2 top level
module l2_top
  import l2_pkg::*;
#(
  // The top's own scan chains on clk, sized for its flops with the response crossbar at under
  // 380 a chain. The slices keep their own chains.
  parameter int TOP_CHAINS = 68,
  parameter int SCAN_PORTS = SLICES * SLICE_CHAINS + TOP_CHAINS + TOP_PCLK_CHAINS
)
// Address bits 3:0 select a byte within the beat and are not used. The top's own scan inputs are
// read only once the chains have been stitched.
/* verilator lint_off UNUSEDSIGNAL */
(
  // clocks and resets
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  // requester port 0
  input  logic                      core0_req_valid,
  output logic                      core0_req_ready,
  input  logic                      core0_req_write,
  input  logic [39:0]               core0_req_addr,
  input  logic [127:0]              core0_req_wdata,
  input  logic [15:0]               core0_req_be,
  input  logic [5:0]                core0_req_id,
  output logic                      core0_rsp_valid,
  input  logic                      core0_rsp_ready,
  output logic [127:0]              core0_rsp_data,
  output logic [5:0]                core0_rsp_id,
  output logic                      core0_rsp_err,

  // requester port 1
  input  logic                      core1_req_valid,
  output logic                      core1_req_ready,
  input  logic                      core1_req_write,
  input  logic [39:0]               core1_req_addr,
  input  logic [127:0]              core1_req_wdata,
  input  logic [15:0]               core1_req_be,
  input  logic [5:0]                core1_req_id,
  output logic                      core1_rsp_valid,
  input  logic                      core1_rsp_ready,
  output logic [127:0]              core1_rsp_data,
  output logic [5:0]                core1_rsp_id,
  output logic                      core1_rsp_err,

  // requester port 2
  input  logic                      core2_req_valid,
  output logic                      core2_req_ready,
  input  logic                      core2_req_write,
  input  logic [39:0]               core2_req_addr,
  input  logic [127:0]              core2_req_wdata,
  input  logic [15:0]               core2_req_be,
  input  logic [5:0]                core2_req_id,
  output logic                      core2_rsp_valid,
  input  logic                      core2_rsp_ready,
  output logic [127:0]              core2_rsp_data,
  output logic [5:0]                core2_rsp_id,
  output logic                      core2_rsp_err,

  // requester port 3
  input  logic                      core3_req_valid,
  output logic                      core3_req_ready,
  input  logic                      core3_req_write,
  input  logic [39:0]               core3_req_addr,
  input  logic [127:0]              core3_req_wdata,
  input  logic [15:0]               core3_req_be,
  input  logic [5:0]                core3_req_id,
  output logic                      core3_rsp_valid,
  input  logic                      core3_rsp_ready,
  output logic [127:0]              core3_rsp_data,
  output logic [5:0]                core3_rsp_id,
  output logic                      core3_rsp_err,

  // memory channel
  output logic                      mem_miss_valid,
  input  logic                      mem_miss_ready,
  output logic [39:6]               mem_miss_addr,
  output logic [4:0]                mem_miss_tag,
  input  logic                      mem_fill_valid,
  output logic                      mem_fill_ready,
  input  logic [4:0]                mem_fill_tag,
  input  logic [1:0]                mem_fill_beat,
  input  logic [127:0]              mem_fill_data,
  output logic                      mem_evict_valid,
  input  logic                      mem_evict_ready,
  output logic [39:6]               mem_evict_addr,
  output logic [1:0]                mem_evict_beat,
  output logic [127:0]              mem_evict_data,

  // APB
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      apb_irq,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_PORTS-1:0]     scan_in,
  output logic [SCAN_PORTS-1:0]     scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic walk_done;

  // request path
  logic [PORTS-1:0]                   forward_valid;
  logic [PORTS-1:0][SLICES-1:0]       forward_slice;
  request_t [PORTS-1:0]               forward_request;
  logic [PORTS-1:0]                   request_credit;
  logic [PORTS-1:0]                   data_credit;
  logic [PORTS-1:0][SLICES-1:0]       pending;
  logic [PORTS-1:0][SLICES-1:0]       first_slice;
  logic [PORTS-1:0][SLICES-1:0]       first_next;
  logic [PORTS-1:0]                   grant_first;
  logic [PORTS-1:0][SLICES-1:0]       grant_other;
  logic [SLICES-1:0]                  slice_ready;
  logic [PORTS-1:0][SLICES-1:0]       grant_slice;
  request_t [PORTS-1:0]               grant_request;
  logic [COLUMNS-1:0][1:0][PORTS-1:0] column_grant;

  // slice data buses, column acknowledgement buses and their credits
  logic [COLUMNS-1:0][1:0][PORTS-1:0] column_data_valid;
  response_t [COLUMNS-1:0][1:0]       column_data;
  logic [COLUMNS-1:0][1:0][PORTS-1:0] column_data_return;
  logic [COLUMNS-1:0][PORTS-1:0]      column_acknowledge_valid;
  acknowledge_t [COLUMNS-1:0]         column_acknowledge;
  logic [COLUMNS-1:0][PORTS-1:0]      column_acknowledge_return;
  response_t [SLICES-1:0]             slice_data;
  logic [PORTS-1:0][SLICES-1:0]       port_data_valid;
  logic [PORTS-1:0][SLICES-1:0]       port_data_return;
  logic [PORTS-1:0][COLUMNS-1:0]      port_acknowledge_valid;
  logic [PORTS-1:0][COLUMNS-1:0]      port_acknowledge_return;

  // column miss and evict buses
  logic [COLUMNS-1:0]                          column_miss_valid;
  logic [COLUMNS-1:0]                          column_miss_ready;
  logic [COLUMNS-1:0][LINE_BITS+2:0]           column_miss;
  logic [COLUMNS-1:0]                          column_evict_valid;
  logic [COLUMNS-1:0]                          column_evict_ready;
  logic [COLUMNS-1:0][LINE_BITS+DATA_BITS+2:0] column_evict;
  logic [SLICES-1:0]                           evict_delivered;

  // slices, indexed [column][row] where they attach to a column
  logic [COLUMNS-1:0][1:0]                slice_reset_n;
  logic [COLUMNS-1:0][1:0]                slice_req_valid;
  request_t [COLUMNS-1:0][1:0]            slice_request;
  logic [COLUMNS-1:0][1:0][1:0]           slice_req_port;
  logic [SLICES-1:0]                      slice_req_ready;
  logic [COLUMNS-1:0][1:0]                slice_rsp_valid;
  logic [COLUMNS-1:0][1:0]                slice_rsp_ready;
  logic [COLUMNS-1:0][1:0]                slice_rsp_write;
  response_t [COLUMNS-1:0][1:0]           slice_response;
  logic [COLUMNS-1:0][1:0][1:0]           slice_rsp_port;
  logic [COLUMNS-1:0][1:0]                slice_miss_valid;
  logic [COLUMNS-1:0][1:0]                slice_miss_ready;
  logic [COLUMNS-1:0][1:0][LINE_BITS-1:0] slice_miss_line;
  logic [COLUMNS-1:0][1:0][1:0]           slice_miss_entry;
  logic [COLUMNS-1:0][1:0]                slice_evict_valid;
  logic [COLUMNS-1:0][1:0]                slice_evict_ready;
  logic [COLUMNS-1:0][1:0][LINE_BITS-1:0] slice_evict_line;
  logic [COLUMNS-1:0][1:0][1:0]           slice_evict_beat;
  logic [COLUMNS-1:0][1:0][DATA_BITS-1:0] slice_evict_data;

  // fills, errors and injection
  logic [SLICES-1:0]         fill_valid;
  logic [SLICES-1:0]         fill_ready;
  logic [1:0][1:0]           fill_entry;
  logic [1:0][1:0]           fill_beat;
  logic [1:0][DATA_BITS-1:0] fill_data;
  logic [SLICES-1:0]         err_valid;
  logic [SLICES-1:0]         err_copy;
  logic [SLICES-1:0]         err_tag;
  logic [SLICES-1:0]         err_fatal;
  logic [SLICES-1:0][5:0]    err_set;
  logic [SLICES-1:0][1:0]    err_way;
  logic [SLICES-1:0][1:0]    err_beat;
  logic [SLICES-1:0]         inject_enable;
  logic                      inject_copy;
  logic                      inject_tag;
  logic [SLICES-1:0]         inject_done;

  // APB handshake and registers
  logic                         apb_request;
  logic                         apb_acknowledge;
  logic [3:0]                   access_word;
  logic                         access_write;
  logic [2:0]                   access_slice;
  logic [2:0]                   access_fields;
  logic [31:0]                  core_read_data;
  logic [LOG_ENTRIES-1:0][15:0] log_entry;
  logic [3:0]                   log_count;
  logic                         log_overflow;
  logic                         log_not_empty;
  logic                         log_clear;
  logic                         counter_clear;
  logic [31:0]                  corrected_count;
  logic [31:0]                  fatal_count;

  l2_reset_control u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .slice_ready  (slice_ready),
    .core_reset_n (core_reset_n),
    .apb_reset_n  (apb_reset_n),
    .walk_done    (walk_done)
  );

  l2_request_port u_request0 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .walk_done          (walk_done),
    .req_valid          (core0_req_valid),
    .req_ready          (core0_req_ready),
    .req_write          (core0_req_write),
    .req_addr           (core0_req_addr[39:4]),
    .req_wdata          (core0_req_wdata),
    .req_be             (core0_req_be),
    .req_id             (core0_req_id),
    .forward_valid      (forward_valid[0]),
    .forward_slice      (forward_slice[0]),
    .forward_request    (forward_request[0]),
    .credit_return      (request_credit[0]),
    .data_credit_return (data_credit[0])
  );

  l2_request_port u_request1 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .walk_done          (walk_done),
    .req_valid          (core1_req_valid),
    .req_ready          (core1_req_ready),
    .req_write          (core1_req_write),
    .req_addr           (core1_req_addr[39:4]),
    .req_wdata          (core1_req_wdata),
    .req_be             (core1_req_be),
    .req_id             (core1_req_id),
    .forward_valid      (forward_valid[1]),
    .forward_slice      (forward_slice[1]),
    .forward_request    (forward_request[1]),
    .credit_return      (request_credit[1]),
    .data_credit_return (data_credit[1])
  );

  l2_request_port u_request2 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .walk_done          (walk_done),
    .req_valid          (core2_req_valid),
    .req_ready          (core2_req_ready),
    .req_write          (core2_req_write),
    .req_addr           (core2_req_addr[39:4]),
    .req_wdata          (core2_req_wdata),
    .req_be             (core2_req_be),
    .req_id             (core2_req_id),
    .forward_valid      (forward_valid[2]),
    .forward_slice      (forward_slice[2]),
    .forward_request    (forward_request[2]),
    .credit_return      (request_credit[2]),
    .data_credit_return (data_credit[2])
  );

  l2_request_port u_request3 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .walk_done          (walk_done),
    .req_valid          (core3_req_valid),
    .req_ready          (core3_req_ready),
    .req_write          (core3_req_write),
    .req_addr           (core3_req_addr[39:4]),
    .req_wdata          (core3_req_wdata),
    .req_be             (core3_req_be),
    .req_id             (core3_req_id),
    .forward_valid      (forward_valid[3]),
    .forward_slice      (forward_slice[3]),
    .forward_request    (forward_request[3]),
    .credit_return      (request_credit[3]),
    .data_credit_return (data_credit[3])
  );

  l2_request_buffer u_buffer0 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .arrive_valid       (forward_valid[0]),
    .arrive_slice       (forward_slice[0]),
    .arrive_request     (forward_request[0]),
    .credit_return      (request_credit[0]),
    .data_credit_return (data_credit[0]),
    .pending            (pending[0]),
    .first_slice        (first_slice[0]),
    .first_next         (first_next[0]),
    .grant_first        (grant_first[0]),
    .grant_other        (grant_other[0]),
    .grant_slice        (grant_slice[0]),
    .grant_request      (grant_request[0])
  );

  l2_request_buffer u_buffer1 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .arrive_valid       (forward_valid[1]),
    .arrive_slice       (forward_slice[1]),
    .arrive_request     (forward_request[1]),
    .credit_return      (request_credit[1]),
    .data_credit_return (data_credit[1]),
    .pending            (pending[1]),
    .first_slice        (first_slice[1]),
    .first_next         (first_next[1]),
    .grant_first        (grant_first[1]),
    .grant_other        (grant_other[1]),
    .grant_slice        (grant_slice[1]),
    .grant_request      (grant_request[1])
  );

  l2_request_buffer u_buffer2 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .arrive_valid       (forward_valid[2]),
    .arrive_slice       (forward_slice[2]),
    .arrive_request     (forward_request[2]),
    .credit_return      (request_credit[2]),
    .data_credit_return (data_credit[2]),
    .pending            (pending[2]),
    .first_slice        (first_slice[2]),
    .first_next         (first_next[2]),
    .grant_first        (grant_first[2]),
    .grant_other        (grant_other[2]),
    .grant_slice        (grant_slice[2]),
    .grant_request      (grant_request[2])
  );

  l2_request_buffer u_buffer3 (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .arrive_valid       (forward_valid[3]),
    .arrive_slice       (forward_slice[3]),
    .arrive_request     (forward_request[3]),
    .credit_return      (request_credit[3]),
    .data_credit_return (data_credit[3]),
    .pending            (pending[3]),
    .first_slice        (first_slice[3]),
    .first_next         (first_next[3]),
    .grant_first        (grant_first[3]),
    .grant_other        (grant_other[3]),
    .grant_slice        (grant_slice[3]),
    .grant_request      (grant_request[3])
  );

  l2_request_arbiter u_arbiter (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .slice_req_ready (slice_req_ready),
    .pending         (pending),
    .first_slice     (first_slice),
    .first_next      (first_next),
    .grant_first     (grant_first),
    .grant_other     (grant_other),
    .slice_ready     (slice_ready)
  );

  // route grants, responses and credits, slice k south and slice k+4 north in column k
  for (genvar c = 0; c < COLUMNS; c++) begin : route
    assign slice_data[c] = column_data[c][0];
    assign slice_data[c + COLUMNS] = column_data[c][1];
    for (genvar p = 0; p < PORTS; p++) begin : port
      assign column_grant[c][0][p] = grant_slice[p][c];
      assign column_grant[c][1][p] = grant_slice[p][c + COLUMNS];
      assign port_data_valid[p][c] = column_data_valid[c][0][p];
      assign port_data_valid[p][c + COLUMNS] = column_data_valid[c][1][p];
      assign column_data_return[c][0][p] = port_data_return[p][c];
      assign column_data_return[c][1][p] = port_data_return[p][c + COLUMNS];
      assign port_acknowledge_valid[p][c] = column_acknowledge_valid[c][p];
      assign column_acknowledge_return[c][p] = port_acknowledge_return[p][c];
    end
  end

  l2_column u_column0 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .slice_reset_n        (slice_reset_n[0]),
    .port_grant           (column_grant[0]),
    .port_request         (grant_request),
    .req_valid            (slice_req_valid[0]),
    .request              (slice_request[0]),
    .req_port             (slice_req_port[0]),
    .rsp_valid            (slice_rsp_valid[0]),
    .rsp_ready            (slice_rsp_ready[0]),
    .rsp_write            (slice_rsp_write[0]),
    .response             (slice_response[0]),
    .rsp_port             (slice_rsp_port[0]),
    .data_valid           (column_data_valid[0]),
    .data_response        (column_data[0]),
    .data_return          (column_data_return[0]),
    .acknowledge_valid    (column_acknowledge_valid[0]),
    .acknowledge_response (column_acknowledge[0]),
    .acknowledge_return   (column_acknowledge_return[0]),
    .miss_valid           (slice_miss_valid[0]),
    .miss_ready           (slice_miss_ready[0]),
    .miss_line            (slice_miss_line[0]),
    .miss_entry           (slice_miss_entry[0]),
    .column_miss_valid    (column_miss_valid[0]),
    .column_miss_ready    (column_miss_ready[0]),
    .column_miss          (column_miss[0]),
    .evict_valid          (slice_evict_valid[0]),
    .evict_ready          (slice_evict_ready[0]),
    .evict_line           (slice_evict_line[0]),
    .evict_beat           (slice_evict_beat[0]),
    .evict_data           (slice_evict_data[0]),
    .column_evict_valid   (column_evict_valid[0]),
    .column_evict_ready   (column_evict_ready[0]),
    .column_evict         (column_evict[0]),
    .evict_delivered      ({evict_delivered[4], evict_delivered[0]})
  );

  l2_column u_column1 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .slice_reset_n        (slice_reset_n[1]),
    .port_grant           (column_grant[1]),
    .port_request         (grant_request),
    .req_valid            (slice_req_valid[1]),
    .request              (slice_request[1]),
    .req_port             (slice_req_port[1]),
    .rsp_valid            (slice_rsp_valid[1]),
    .rsp_ready            (slice_rsp_ready[1]),
    .rsp_write            (slice_rsp_write[1]),
    .response             (slice_response[1]),
    .rsp_port             (slice_rsp_port[1]),
    .data_valid           (column_data_valid[1]),
    .data_response        (column_data[1]),
    .data_return          (column_data_return[1]),
    .acknowledge_valid    (column_acknowledge_valid[1]),
    .acknowledge_response (column_acknowledge[1]),
    .acknowledge_return   (column_acknowledge_return[1]),
    .miss_valid           (slice_miss_valid[1]),
    .miss_ready           (slice_miss_ready[1]),
    .miss_line            (slice_miss_line[1]),
    .miss_entry           (slice_miss_entry[1]),
    .column_miss_valid    (column_miss_valid[1]),
    .column_miss_ready    (column_miss_ready[1]),
    .column_miss          (column_miss[1]),
    .evict_valid          (slice_evict_valid[1]),
    .evict_ready          (slice_evict_ready[1]),
    .evict_line           (slice_evict_line[1]),
    .evict_beat           (slice_evict_beat[1]),
    .evict_data           (slice_evict_data[1]),
    .column_evict_valid   (column_evict_valid[1]),
    .column_evict_ready   (column_evict_ready[1]),
    .column_evict         (column_evict[1]),
    .evict_delivered      ({evict_delivered[5], evict_delivered[1]})
  );

  l2_column u_column2 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .slice_reset_n        (slice_reset_n[2]),
    .port_grant           (column_grant[2]),
    .port_request         (grant_request),
    .req_valid            (slice_req_valid[2]),
    .request              (slice_request[2]),
    .req_port             (slice_req_port[2]),
    .rsp_valid            (slice_rsp_valid[2]),
    .rsp_ready            (slice_rsp_ready[2]),
    .rsp_write            (slice_rsp_write[2]),
    .response             (slice_response[2]),
    .rsp_port             (slice_rsp_port[2]),
    .data_valid           (column_data_valid[2]),
    .data_response        (column_data[2]),
    .data_return          (column_data_return[2]),
    .acknowledge_valid    (column_acknowledge_valid[2]),
    .acknowledge_response (column_acknowledge[2]),
    .acknowledge_return   (column_acknowledge_return[2]),
    .miss_valid           (slice_miss_valid[2]),
    .miss_ready           (slice_miss_ready[2]),
    .miss_line            (slice_miss_line[2]),
    .miss_entry           (slice_miss_entry[2]),
    .column_miss_valid    (column_miss_valid[2]),
    .column_miss_ready    (column_miss_ready[2]),
    .column_miss          (column_miss[2]),
    .evict_valid          (slice_evict_valid[2]),
    .evict_ready          (slice_evict_ready[2]),
    .evict_line           (slice_evict_line[2]),
    .evict_beat           (slice_evict_beat[2]),
    .evict_data           (slice_evict_data[2]),
    .column_evict_valid   (column_evict_valid[2]),
    .column_evict_ready   (column_evict_ready[2]),
    .column_evict         (column_evict[2]),
    .evict_delivered      ({evict_delivered[6], evict_delivered[2]})
  );

  l2_column u_column3 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .slice_reset_n        (slice_reset_n[3]),
    .port_grant           (column_grant[3]),
    .port_request         (grant_request),
    .req_valid            (slice_req_valid[3]),
    .request              (slice_request[3]),
    .req_port             (slice_req_port[3]),
    .rsp_valid            (slice_rsp_valid[3]),
    .rsp_ready            (slice_rsp_ready[3]),
    .rsp_write            (slice_rsp_write[3]),
    .response             (slice_response[3]),
    .rsp_port             (slice_rsp_port[3]),
    .data_valid           (column_data_valid[3]),
    .data_response        (column_data[3]),
    .data_return          (column_data_return[3]),
    .acknowledge_valid    (column_acknowledge_valid[3]),
    .acknowledge_response (column_acknowledge[3]),
    .acknowledge_return   (column_acknowledge_return[3]),
    .miss_valid           (slice_miss_valid[3]),
    .miss_ready           (slice_miss_ready[3]),
    .miss_line            (slice_miss_line[3]),
    .miss_entry           (slice_miss_entry[3]),
    .column_miss_valid    (column_miss_valid[3]),
    .column_miss_ready    (column_miss_ready[3]),
    .column_miss          (column_miss[3]),
    .evict_valid          (slice_evict_valid[3]),
    .evict_ready          (slice_evict_ready[3]),
    .evict_line           (slice_evict_line[3]),
    .evict_beat           (slice_evict_beat[3]),
    .evict_data           (slice_evict_data[3]),
    .column_evict_valid   (column_evict_valid[3]),
    .column_evict_ready   (column_evict_ready[3]),
    .column_evict         (column_evict[3]),
    .evict_delivered      ({evict_delivered[7], evict_delivered[3]})
  );

  l2_response_port u_response0 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .data_valid          (port_data_valid[0]),
    .data_arrival        (slice_data),
    .data_return         (port_data_return[0]),
    .acknowledge_valid   (port_acknowledge_valid[0]),
    .acknowledge_arrival (column_acknowledge),
    .acknowledge_return  (port_acknowledge_return[0]),
    .rsp_valid           (core0_rsp_valid),
    .rsp_ready           (core0_rsp_ready),
    .rsp_data            (core0_rsp_data),
    .rsp_id              (core0_rsp_id),
    .rsp_err             (core0_rsp_err)
  );

  l2_response_port u_response1 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .data_valid          (port_data_valid[1]),
    .data_arrival        (slice_data),
    .data_return         (port_data_return[1]),
    .acknowledge_valid   (port_acknowledge_valid[1]),
    .acknowledge_arrival (column_acknowledge),
    .acknowledge_return  (port_acknowledge_return[1]),
    .rsp_valid           (core1_rsp_valid),
    .rsp_ready           (core1_rsp_ready),
    .rsp_data            (core1_rsp_data),
    .rsp_id              (core1_rsp_id),
    .rsp_err             (core1_rsp_err)
  );

  l2_response_port u_response2 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .data_valid          (port_data_valid[2]),
    .data_arrival        (slice_data),
    .data_return         (port_data_return[2]),
    .acknowledge_valid   (port_acknowledge_valid[2]),
    .acknowledge_arrival (column_acknowledge),
    .acknowledge_return  (port_acknowledge_return[2]),
    .rsp_valid           (core2_rsp_valid),
    .rsp_ready           (core2_rsp_ready),
    .rsp_data            (core2_rsp_data),
    .rsp_id              (core2_rsp_id),
    .rsp_err             (core2_rsp_err)
  );

  l2_response_port u_response3 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .data_valid          (port_data_valid[3]),
    .data_arrival        (slice_data),
    .data_return         (port_data_return[3]),
    .acknowledge_valid   (port_acknowledge_valid[3]),
    .acknowledge_arrival (column_acknowledge),
    .acknowledge_return  (port_acknowledge_return[3]),
    .rsp_valid           (core3_rsp_valid),
    .rsp_ready           (core3_rsp_ready),
    .rsp_data            (core3_rsp_data),
    .rsp_id              (core3_rsp_id),
    .rsp_err             (core3_rsp_err)
  );

  l2_memory_channel u_memory (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .walk_done          (walk_done),
    .column_miss_valid  (column_miss_valid),
    .column_miss_ready  (column_miss_ready),
    .column_miss        (column_miss),
    .column_evict_valid (column_evict_valid),
    .column_evict_ready (column_evict_ready),
    .column_evict       (column_evict),
    .evict_delivered    (evict_delivered),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_entry         (fill_entry),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .mem_miss_valid     (mem_miss_valid),
    .mem_miss_ready     (mem_miss_ready),
    .mem_miss_addr      (mem_miss_addr),
    .mem_miss_tag       (mem_miss_tag),
    .mem_fill_valid     (mem_fill_valid),
    .mem_fill_ready     (mem_fill_ready),
    .mem_fill_tag       (mem_fill_tag),
    .mem_fill_beat      (mem_fill_beat),
    .mem_fill_data      (mem_fill_data),
    .mem_evict_valid    (mem_evict_valid),
    .mem_evict_ready    (mem_evict_ready),
    .mem_evict_addr     (mem_evict_addr),
    .mem_evict_beat     (mem_evict_beat),
    .mem_evict_data     (mem_evict_data)
  );

  l2_apb_port u_apb (
    .pclk           (pclk),
    .reset_n        (apb_reset_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .core_reset_n   (core_reset_n),
    .log_not_empty  (log_not_empty),
    .acknowledge    (apb_acknowledge),
    .core_read_data (core_read_data),
    .request        (apb_request),
    .access_word    (access_word),
    .access_write   (access_write),
    .access_slice   (access_slice),
    .access_fields  (access_fields)
  );

  l2_core_registers u_registers (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .apb_reset_n     (apb_reset_n),
    .request         (apb_request),
    .access_word     (access_word),
    .access_write    (access_write),
    .access_slice    (access_slice),
    .access_fields   (access_fields),
    .acknowledge     (apb_acknowledge),
    .read_data       (core_read_data),
    .log_entry       (log_entry),
    .log_count       (log_count),
    .log_overflow    (log_overflow),
    .corrected_count (corrected_count),
    .fatal_count     (fatal_count),
    .log_clear       (log_clear),
    .counter_clear   (counter_clear),
    .inject_enable   (inject_enable),
    .inject_copy     (inject_copy),
    .inject_tag      (inject_tag),
    .inject_done     (inject_done)
  );

  l2_error_log u_error_log (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .err_valid       (err_valid),
    .err_copy        (err_copy),
    .err_tag         (err_tag),
    .err_fatal       (err_fatal),
    .err_set         (err_set),
    .err_way         (err_way),
    .err_beat        (err_beat),
    .log_clear       (log_clear),
    .counter_clear   (counter_clear),
    .log_entry       (log_entry),
    .log_count       (log_count),
    .log_overflow    (log_overflow),
    .log_not_empty   (log_not_empty),
    .corrected_count (corrected_count),
    .fatal_count     (fatal_count)
  );

  // slices
  l2_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_reset_n[0][0]),
    .req_valid       (slice_req_valid[0][0]),
    .req_ready       (slice_req_ready[0]),
    .req_write       (slice_request[0][0].write),
    .req_tag         (slice_request[0][0].tag),
    .req_set         (slice_request[0][0].set),
    .req_beat        (slice_request[0][0].beat),
    .req_wdata       (slice_request[0][0].wdata),
    .req_be          (slice_request[0][0].be),
    .req_id          (slice_request[0][0].id),
    .req_port        (slice_req_port[0][0]),
    .rsp_valid       (slice_rsp_valid[0][0]),
    .rsp_ready       (slice_rsp_ready[0][0]),
    .rsp_data        (slice_response[0][0].data),
    .rsp_id          (slice_response[0][0].id),
    .rsp_port        (slice_rsp_port[0][0]),
    .rsp_err         (slice_response[0][0].err),
    .rsp_write       (slice_rsp_write[0][0]),
    .miss_valid      (slice_miss_valid[0][0]),
    .miss_ready      (slice_miss_ready[0][0]),
    .miss_line       (slice_miss_line[0][0]),
    .miss_entry      (slice_miss_entry[0][0]),
    .fill_valid      (fill_valid[0]),
    .fill_ready      (fill_ready[0]),
    .fill_entry      (fill_entry[0]),
    .fill_beat       (fill_beat[0]),
    .fill_data       (fill_data[0]),
    .evict_valid     (slice_evict_valid[0][0]),
    .evict_ready     (slice_evict_ready[0][0]),
    .evict_line      (slice_evict_line[0][0]),
    .evict_beat      (slice_evict_beat[0][0]),
    .evict_data      (slice_evict_data[0][0]),
    .err_valid       (err_valid[0]),
    .err_copy        (err_copy[0]),
    .err_tag         (err_tag[0]),
    .err_fatal       (err_fatal[0]),
    .err_set         (err_set[0]),
    .err_way         (err_way[0]),
    .err_beat        (err_beat[0]),
    .cfg_inject_en   (inject_enable[0]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 +: SLICE_CHAINS]),
    .scan_out        (scan_out[0 +: SLICE_CHAINS])
  );

  l2_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_reset_n[1][0]),
    .req_valid       (slice_req_valid[1][0]),
    .req_ready       (slice_req_ready[1]),
    .req_write       (slice_request[1][0].write),
    .req_tag         (slice_request[1][0].tag),
    .req_set         (slice_request[1][0].set),
    .req_beat        (slice_request[1][0].beat),
    .req_wdata       (slice_request[1][0].wdata),
    .req_be          (slice_request[1][0].be),
    .req_id          (slice_request[1][0].id),
    .req_port        (slice_req_port[1][0]),
    .rsp_valid       (slice_rsp_valid[1][0]),
    .rsp_ready       (slice_rsp_ready[1][0]),
    .rsp_data        (slice_response[1][0].data),
    .rsp_id          (slice_response[1][0].id),
    .rsp_port        (slice_rsp_port[1][0]),
    .rsp_err         (slice_response[1][0].err),
    .rsp_write       (slice_rsp_write[1][0]),
    .miss_valid      (slice_miss_valid[1][0]),
    .miss_ready      (slice_miss_ready[1][0]),
    .miss_line       (slice_miss_line[1][0]),
    .miss_entry      (slice_miss_entry[1][0]),
    .fill_valid      (fill_valid[1]),
    .fill_ready      (fill_ready[1]),
    .fill_entry      (fill_entry[0]),
    .fill_beat       (fill_beat[0]),
    .fill_data       (fill_data[0]),
    .evict_valid     (slice_evict_valid[1][0]),
    .evict_ready     (slice_evict_ready[1][0]),
    .evict_line      (slice_evict_line[1][0]),
    .evict_beat      (slice_evict_beat[1][0]),
    .evict_data      (slice_evict_data[1][0]),
    .err_valid       (err_valid[1]),
    .err_copy        (err_copy[1]),
    .err_tag         (err_tag[1]),
    .err_fatal       (err_fatal[1]),
    .err_set         (err_set[1]),
    .err_way         (err_way[1]),
    .err_beat        (err_beat[1]),
    .cfg_inject_en   (inject_enable[1]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[SLICE_CHAINS +: SLICE_CHAINS])
  );

  l2_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_reset_n[2][0]),
    .req_valid       (slice_req_valid[2][0]),
    .req_ready       (slice_req_ready[2]),
    .req_write       (slice_request[2][0].write),
    .req_tag         (slice_request[2][0].tag),
    .req_set         (slice_request[2][0].set),
    .req_beat        (slice_request[2][0].beat),
    .req_wdata       (slice_request[2][0].wdata),
    .req_be          (slice_request[2][0].be),
    .req_id          (slice_request[2][0].id),
    .req_port        (slice_req_port[2][0]),
    .rsp_valid       (slice_rsp_valid[2][0]),
    .rsp_ready       (slice_rsp_ready[2][0]),
    .rsp_data        (slice_response[2][0].data),
    .rsp_id          (slice_response[2][0].id),
    .rsp_port        (slice_rsp_port[2][0]),
    .rsp_err         (slice_response[2][0].err),
    .rsp_write       (slice_rsp_write[2][0]),
    .miss_valid      (slice_miss_valid[2][0]),
    .miss_ready      (slice_miss_ready[2][0]),
    .miss_line       (slice_miss_line[2][0]),
    .miss_entry      (slice_miss_entry[2][0]),
    .fill_valid      (fill_valid[2]),
    .fill_ready      (fill_ready[2]),
    .fill_entry      (fill_entry[1]),
    .fill_beat       (fill_beat[1]),
    .fill_data       (fill_data[1]),
    .evict_valid     (slice_evict_valid[2][0]),
    .evict_ready     (slice_evict_ready[2][0]),
    .evict_line      (slice_evict_line[2][0]),
    .evict_beat      (slice_evict_beat[2][0]),
    .evict_data      (slice_evict_data[2][0]),
    .err_valid       (err_valid[2]),
    .err_copy        (err_copy[2]),
    .err_tag         (err_tag[2]),
    .err_fatal       (err_fatal[2]),
    .err_set         (err_set[2]),
    .err_way         (err_way[2]),
    .err_beat        (err_beat[2]),
    .cfg_inject_en   (inject_enable[2]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  l2_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_reset_n[3][0]),
    .req_valid       (slice_req_valid[3][0]),
    .req_ready       (slice_req_ready[3]),
    .req_write       (slice_request[3][0].write),
    .req_tag         (slice_request[3][0].tag),
    .req_set         (slice_request[3][0].set),
    .req_beat        (slice_request[3][0].beat),
    .req_wdata       (slice_request[3][0].wdata),
    .req_be          (slice_request[3][0].be),
    .req_id          (slice_request[3][0].id),
    .req_port        (slice_req_port[3][0]),
    .rsp_valid       (slice_rsp_valid[3][0]),
    .rsp_ready       (slice_rsp_ready[3][0]),
    .rsp_data        (slice_response[3][0].data),
    .rsp_id          (slice_response[3][0].id),
    .rsp_port        (slice_rsp_port[3][0]),
    .rsp_err         (slice_response[3][0].err),
    .rsp_write       (slice_rsp_write[3][0]),
    .miss_valid      (slice_miss_valid[3][0]),
    .miss_ready      (slice_miss_ready[3][0]),
    .miss_line       (slice_miss_line[3][0]),
    .miss_entry      (slice_miss_entry[3][0]),
    .fill_valid      (fill_valid[3]),
    .fill_ready      (fill_ready[3]),
    .fill_entry      (fill_entry[1]),
    .fill_beat       (fill_beat[1]),
    .fill_data       (fill_data[1]),
    .evict_valid     (slice_evict_valid[3][0]),
    .evict_ready     (slice_evict_ready[3][0]),
    .evict_line      (slice_evict_line[3][0]),
    .evict_beat      (slice_evict_beat[3][0]),
    .evict_data      (slice_evict_data[3][0]),
    .err_valid       (err_valid[3]),
    .err_copy        (err_copy[3]),
    .err_tag         (err_tag[3]),
    .err_fatal       (err_fatal[3]),
    .err_set         (err_set[3]),
    .err_way         (err_way[3]),
    .err_beat        (err_beat[3]),
    .cfg_inject_en   (inject_enable[3]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  l2_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_reset_n[0][1]),
    .req_valid       (slice_req_valid[0][1]),
    .req_ready       (slice_req_ready[4]),
    .req_write       (slice_request[0][1].write),
    .req_tag         (slice_request[0][1].tag),
    .req_set         (slice_request[0][1].set),
    .req_beat        (slice_request[0][1].beat),
    .req_wdata       (slice_request[0][1].wdata),
    .req_be          (slice_request[0][1].be),
    .req_id          (slice_request[0][1].id),
    .req_port        (slice_req_port[0][1]),
    .rsp_valid       (slice_rsp_valid[0][1]),
    .rsp_ready       (slice_rsp_ready[0][1]),
    .rsp_data        (slice_response[0][1].data),
    .rsp_id          (slice_response[0][1].id),
    .rsp_port        (slice_rsp_port[0][1]),
    .rsp_err         (slice_response[0][1].err),
    .rsp_write       (slice_rsp_write[0][1]),
    .miss_valid      (slice_miss_valid[0][1]),
    .miss_ready      (slice_miss_ready[0][1]),
    .miss_line       (slice_miss_line[0][1]),
    .miss_entry      (slice_miss_entry[0][1]),
    .fill_valid      (fill_valid[4]),
    .fill_ready      (fill_ready[4]),
    .fill_entry      (fill_entry[0]),
    .fill_beat       (fill_beat[0]),
    .fill_data       (fill_data[0]),
    .evict_valid     (slice_evict_valid[0][1]),
    .evict_ready     (slice_evict_ready[0][1]),
    .evict_line      (slice_evict_line[0][1]),
    .evict_beat      (slice_evict_beat[0][1]),
    .evict_data      (slice_evict_data[0][1]),
    .err_valid       (err_valid[4]),
    .err_copy        (err_copy[4]),
    .err_tag         (err_tag[4]),
    .err_fatal       (err_fatal[4]),
    .err_set         (err_set[4]),
    .err_way         (err_way[4]),
    .err_beat        (err_beat[4]),
    .cfg_inject_en   (inject_enable[4]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[4 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  l2_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_reset_n[1][1]),
    .req_valid       (slice_req_valid[1][1]),
    .req_ready       (slice_req_ready[5]),
    .req_write       (slice_request[1][1].write),
    .req_tag         (slice_request[1][1].tag),
    .req_set         (slice_request[1][1].set),
    .req_beat        (slice_request[1][1].beat),
    .req_wdata       (slice_request[1][1].wdata),
    .req_be          (slice_request[1][1].be),
    .req_id          (slice_request[1][1].id),
    .req_port        (slice_req_port[1][1]),
    .rsp_valid       (slice_rsp_valid[1][1]),
    .rsp_ready       (slice_rsp_ready[1][1]),
    .rsp_data        (slice_response[1][1].data),
    .rsp_id          (slice_response[1][1].id),
    .rsp_port        (slice_rsp_port[1][1]),
    .rsp_err         (slice_response[1][1].err),
    .rsp_write       (slice_rsp_write[1][1]),
    .miss_valid      (slice_miss_valid[1][1]),
    .miss_ready      (slice_miss_ready[1][1]),
    .miss_line       (slice_miss_line[1][1]),
    .miss_entry      (slice_miss_entry[1][1]),
    .fill_valid      (fill_valid[5]),
    .fill_ready      (fill_ready[5]),
    .fill_entry      (fill_entry[0]),
    .fill_beat       (fill_beat[0]),
    .fill_data       (fill_data[0]),
    .evict_valid     (slice_evict_valid[1][1]),
    .evict_ready     (slice_evict_ready[1][1]),
    .evict_line      (slice_evict_line[1][1]),
    .evict_beat      (slice_evict_beat[1][1]),
    .evict_data      (slice_evict_data[1][1]),
    .err_valid       (err_valid[5]),
    .err_copy        (err_copy[5]),
    .err_tag         (err_tag[5]),
    .err_fatal       (err_fatal[5]),
    .err_set         (err_set[5]),
    .err_way         (err_way[5]),
    .err_beat        (err_beat[5]),
    .cfg_inject_en   (inject_enable[5]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[5 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  l2_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_reset_n[2][1]),
    .req_valid       (slice_req_valid[2][1]),
    .req_ready       (slice_req_ready[6]),
    .req_write       (slice_request[2][1].write),
    .req_tag         (slice_request[2][1].tag),
    .req_set         (slice_request[2][1].set),
    .req_beat        (slice_request[2][1].beat),
    .req_wdata       (slice_request[2][1].wdata),
    .req_be          (slice_request[2][1].be),
    .req_id          (slice_request[2][1].id),
    .req_port        (slice_req_port[2][1]),
    .rsp_valid       (slice_rsp_valid[2][1]),
    .rsp_ready       (slice_rsp_ready[2][1]),
    .rsp_data        (slice_response[2][1].data),
    .rsp_id          (slice_response[2][1].id),
    .rsp_port        (slice_rsp_port[2][1]),
    .rsp_err         (slice_response[2][1].err),
    .rsp_write       (slice_rsp_write[2][1]),
    .miss_valid      (slice_miss_valid[2][1]),
    .miss_ready      (slice_miss_ready[2][1]),
    .miss_line       (slice_miss_line[2][1]),
    .miss_entry      (slice_miss_entry[2][1]),
    .fill_valid      (fill_valid[6]),
    .fill_ready      (fill_ready[6]),
    .fill_entry      (fill_entry[1]),
    .fill_beat       (fill_beat[1]),
    .fill_data       (fill_data[1]),
    .evict_valid     (slice_evict_valid[2][1]),
    .evict_ready     (slice_evict_ready[2][1]),
    .evict_line      (slice_evict_line[2][1]),
    .evict_beat      (slice_evict_beat[2][1]),
    .evict_data      (slice_evict_data[2][1]),
    .err_valid       (err_valid[6]),
    .err_copy        (err_copy[6]),
    .err_tag         (err_tag[6]),
    .err_fatal       (err_fatal[6]),
    .err_set         (err_set[6]),
    .err_way         (err_way[6]),
    .err_beat        (err_beat[6]),
    .cfg_inject_en   (inject_enable[6]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[6 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  l2_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_reset_n[3][1]),
    .req_valid       (slice_req_valid[3][1]),
    .req_ready       (slice_req_ready[7]),
    .req_write       (slice_request[3][1].write),
    .req_tag         (slice_request[3][1].tag),
    .req_set         (slice_request[3][1].set),
    .req_beat        (slice_request[3][1].beat),
    .req_wdata       (slice_request[3][1].wdata),
    .req_be          (slice_request[3][1].be),
    .req_id          (slice_request[3][1].id),
    .req_port        (slice_req_port[3][1]),
    .rsp_valid       (slice_rsp_valid[3][1]),
    .rsp_ready       (slice_rsp_ready[3][1]),
    .rsp_data        (slice_response[3][1].data),
    .rsp_id          (slice_response[3][1].id),
    .rsp_port        (slice_rsp_port[3][1]),
    .rsp_err         (slice_response[3][1].err),
    .rsp_write       (slice_rsp_write[3][1]),
    .miss_valid      (slice_miss_valid[3][1]),
    .miss_ready      (slice_miss_ready[3][1]),
    .miss_line       (slice_miss_line[3][1]),
    .miss_entry      (slice_miss_entry[3][1]),
    .fill_valid      (fill_valid[7]),
    .fill_ready      (fill_ready[7]),
    .fill_entry      (fill_entry[1]),
    .fill_beat       (fill_beat[1]),
    .fill_data       (fill_data[1]),
    .evict_valid     (slice_evict_valid[3][1]),
    .evict_ready     (slice_evict_ready[3][1]),
    .evict_line      (slice_evict_line[3][1]),
    .evict_beat      (slice_evict_beat[3][1]),
    .evict_data      (slice_evict_data[3][1]),
    .err_valid       (err_valid[7]),
    .err_copy        (err_copy[7]),
    .err_tag         (err_tag[7]),
    .err_fatal       (err_fatal[7]),
    .err_set         (err_set[7]),
    .err_way         (err_way[7]),
    .err_beat        (err_beat[7]),
    .cfg_inject_en   (inject_enable[7]),
    .cfg_inject_copy (inject_copy),
    .cfg_inject_tag  (inject_tag),
    .cfg_inject_done (inject_done[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[7 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_PORTS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
