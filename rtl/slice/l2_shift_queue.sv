// Shift queue with the head in flops
module l2_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit LATE_POP = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic [COUNT_BITS-1:0] count_left;

  assign head_valid = valid[0];
  assign head_data = data[0];

  // Count the entries
  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + COUNT_BITS'(valid[entry]);
    end
  end

  assign count_left = count - 1'b1;

  // A push always finds room
  a_push_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> !valid[DEPTH-1] || pop);

  // Load each entry from the one behind it when that one is valid, else from the pushed data. The
  // select comes from a flop, so a late push or pop reaches only the gate enables and valid bits.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic behind_valid;
    logic push_here;
    logic push_here_after_pop;
    logic take_push;
    logic load;
    logic open;
    logic next_valid;
    logic entry_clock;
    logic stored_valid;
    logic [WIDTH-1:0] stored;
    logic [WIDTH-1:0] behind_data;

    assign valid[entry] = stored_valid;
    assign data[entry] = stored;

    if (entry == DEPTH - 1) begin : g_last
      assign behind_valid = 1'b0;
      assign behind_data = push_data;
    end else begin : g_inner
      assign behind_valid = valid[entry+1];
      assign behind_data = data[entry+1];
    end

    assign push_here = count == COUNT_BITS'(entry);
    assign push_here_after_pop = count_left == COUNT_BITS'(entry);
    assign take_push = push && (pop ? push_here_after_pop : push_here);
    assign load = pop ? behind_valid || take_push : take_push;
    assign next_valid = pop ? behind_valid || take_push : valid[entry] || take_push;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= next_valid;
      end
    end

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (open),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    // With a late pop, open the gate for anything that may move in and let the pop choose in the
    // data, because a gate enable must settle well before the registers' clock edge
    if (LATE_POP) begin : g_late
      assign open = behind_valid || push;

      always_ff @(posedge entry_clock) begin
        stored <= load ? (behind_valid ? behind_data : push_data) : stored;
      end
    end else begin : g_early
      assign open = load;

      always_ff @(posedge entry_clock) begin
        stored <= behind_valid ? behind_data : push_data;
      end
    end
  end

endmodule
