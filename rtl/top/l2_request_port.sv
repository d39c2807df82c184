// Requester port input register
module l2_request_port
  import l2_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    walk_done,
  // requester
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic                    req_write,
  input  logic [39:4]             req_addr,
  input  logic [DATA_BITS-1:0]    req_wdata,
  input  logic [BYTE_ENABLES-1:0] req_be,
  input  logic [ID_BITS-1:0]      req_id,
  // to the centre buffer
  output logic                    forward_valid,
  output logic [SLICES-1:0]       forward_slice,
  output request_t                forward_request,
  input  logic                    credit_return,
  input  logic                    data_credit_return
);

  localparam int CREDIT_BITS = $clog2(REQUEST_ENTRIES + 1);
  localparam int DATA_CREDIT_BITS = $clog2(REQUEST_DATA_ENTRIES + 1);

  logic [CREDIT_BITS-1:0]      credit;
  logic [CREDIT_BITS-1:0]      credit_next;
  logic [DATA_CREDIT_BITS-1:0] data_credit;
  logic [DATA_CREDIT_BITS-1:0] data_credit_next;
  logic                        ready_register;
  logic                        accept;
  logic                        forward_clock;

  // The synchronised reset asserts asynchronously, so ready falls as soon as rst_n does.
  assign req_ready = ready_register & reset_n;
  assign accept = req_valid & req_ready;

  // Count free centre entries, and free data slots for stores. Ready needs both, since the
  // next request may be a store.
  assign credit_next = credit - CREDIT_BITS'(accept) + CREDIT_BITS'(credit_return);
  assign data_credit_next = data_credit - DATA_CREDIT_BITS'(accept & req_write) +
                            DATA_CREDIT_BITS'(data_credit_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= CREDIT_BITS'(REQUEST_ENTRIES);
      data_credit <= DATA_CREDIT_BITS'(REQUEST_DATA_ENTRIES);
      ready_register <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      credit <= credit_next;
      data_credit <= data_credit_next;
      ready_register <= walk_done & (credit_next != '0) & (data_credit_next != '0);
      forward_valid <= accept;
    end
  end

  // capture the request and decode its slice
  l2_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_request.write <= req_write;
    forward_request.tag <= req_addr[39:15];
    forward_request.set <= req_addr[14:9];
    forward_request.beat <= req_addr[5:4];
    forward_request.wdata <= req_wdata;
    forward_request.be <= req_be;
    forward_request.id <= req_id;
    for (int s = 0; s < SLICES; s++) begin
      forward_slice[s] <= req_addr[8:6] == SLICE_BITS'(s);
    end
  end

endmodule
