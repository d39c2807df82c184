// Shift queue with the head in flops
module l2_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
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
  logic [COUNT_BITS-1:0] push_position;

  assign head_valid = valid[0];
  assign head_data = data[0];

  // Count the entries
  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + COUNT_BITS'(valid[entry]);
    end
  end

  // Push behind the last entry that stays
  assign push_position = pop ? count - 1'b1 : count;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic take_push;
    logic entry_clock;
    logic next_valid;
    logic stored_valid;
    logic [WIDTH-1:0] stored;

    assign valid[entry] = stored_valid;
    assign data[entry] = stored;

    assign take_push = push && push_position == COUNT_BITS'(entry);

    if (entry == DEPTH - 1) begin : g_last
      assign load = take_push;
      assign next_valid = take_push || (valid[entry] && !pop);
    end else begin : g_inner
      assign load = take_push || (pop && valid[entry+1]);
      assign next_valid = take_push || (pop ? valid[entry+1] : valid[entry]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= next_valid;
      end
    end

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    if (entry == DEPTH - 1) begin : g_last_data
      always_ff @(posedge entry_clock) begin
        stored <= push_data;
      end
    end else begin : g_inner_data
      always_ff @(posedge entry_clock) begin
        stored <= take_push ? push_data : data[entry+1];
      end
    end
  end

endmodule
