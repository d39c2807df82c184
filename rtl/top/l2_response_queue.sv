// Response slots of one column bus at a port
module l2_response_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             arrive_valid,
  input  logic [WIDTH-1:0] arrival,
  input  logic             take,
  output logic             held,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic                        pop;
  logic                        push;

  // An arrival taken at once passes by the slots.
  assign held = count != '0;
  assign head = slot[read_pointer];
  assign pop = take & held;
  assign push = arrive_valid & ~(take & ~held);

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Write every arrival into the slot at the write pointer, even one taken at once, so that no
  // gate enable waits for take, which follows coreN_rsp_ready late in the cycle. The column's
  // credits always leave that slot free.
  for (genvar i = 0; i < DEPTH; i++) begin : slot_register
    logic             slot_clock;
    logic [WIDTH-1:0] stored;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= arrival;
    end

    assign slot[i] = stored;
  end

  // Check at the falling edge, so that a random start is not judged before the first reset edge
  a_arrival_room: assert property (@(negedge clk) disable iff (!reset_n) arrive_valid |-> count < COUNT_BITS'(DEPTH));

endmodule
