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

  logic [DEPTH-1:0]            used;
  logic [DEPTH-1:0]            kept;
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic                        pop;
  logic                        push;

  // An arrival taken at once passes by the slots.
  assign held = used[0];
  assign head = slot[0];
  assign pop = take & used[0];
  assign push = arrive_valid & ~(take & ~used[0]);

  // shift down on a pop, then write the arrival into the first free slot
  assign kept = pop ? (used >> 1) : used;

  always_comb begin
    write_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (push && !kept[i]) begin
        write_slot = '0;
        write_slot[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= kept | write_slot;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : slot_register
    logic load;
    logic slot_clock;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    // The next slot moves down when it holds a response, else the arrival is written.
    if (i + 1 < DEPTH) begin : shift
      assign load = pop | write_slot[i];

      always_ff @(posedge slot_clock) begin
        slot[i] <= used[i + 1] ? slot[i + 1] : arrival;
      end
    end else begin : last
      assign load = write_slot[i];

      always_ff @(posedge slot_clock) begin
        slot[i] <= arrival;
      end
    end
  end

endmodule
