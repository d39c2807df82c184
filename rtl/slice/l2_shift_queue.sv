// Small queue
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

  assign head_valid = valid[0];
  assign head_data = data[0];

  // Count the entries
  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + COUNT_BITS'(valid[entry]);
    end
  end

  // A push always finds room
  a_push_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> !valid[DEPTH-1] || pop);

  // With a late pop, keep each entry in place and move only the read pointer and the valid bits,
  // so that the pop drives a few flops instead of the select of every data flop
  if (LATE_POP) begin : g_ring
    localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
    localparam int BITS_PER_COPY = 20;
    localparam int COPIES = (WIDTH + BITS_PER_COPY - 1) / BITS_PER_COPY;

    logic [COPIES-1:0][POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0]             write_pointer;
    logic [DEPTH-1:0]                    slot_valid;
    logic [DEPTH-1:0][WIDTH-1:0]         slot;

    // Name the entries from the head. Each group of 20 data bits has its own copy of the read
    // pointer, so that no pointer flop drives more than a few muxes on the way to the ports.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_order
      logic [COPIES-1:0][POINTER_BITS-1:0] position;

      for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        assign position[copy] = POINTER_BITS'((int'(read_pointer[copy]) + entry) % DEPTH);
      end

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        assign data[entry][bit_index] = slot[position[bit_index / BITS_PER_COPY]][bit_index];
      end

      assign valid[entry] = slot_valid[position[0]];
    end

    // Step both pointers around the ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        if (pop) begin
          for (int copy = 0; copy < COPIES; copy++) begin
            read_pointer[copy] <= int'(read_pointer[copy]) == DEPTH - 1 ? '0 : read_pointer[copy] + 1'b1;
          end
        end
        if (push) begin
          write_pointer <= int'(write_pointer) == DEPTH - 1 ? '0 : write_pointer + 1'b1;
        end
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot
      logic write_here;
      logic entry_clock;
      logic stored_valid;
      logic [WIDTH-1:0] stored;

      assign write_here = push && write_pointer == POINTER_BITS'(entry);
      assign slot_valid[entry] = stored_valid;
      assign slot[entry] = stored;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stored_valid <= 1'b0;
        end else if (write_here) begin
          stored_valid <= 1'b1;
        end else if (pop && read_pointer[0] == POINTER_BITS'(entry)) begin
          stored_valid <= 1'b0;
        end
      end

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= push_data;
      end
    end

  // Load each entry from the one behind it when that one is valid, else from the pushed data. The
  // select comes from a flop, so a late push reaches only the gate enables and valid bits.
  end else begin : g_shift
    logic [COUNT_BITS-1:0] count_left;

    assign count_left = count - 1'b1;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic behind_valid;
      logic push_here;
      logic push_here_after_pop;
      logic take_push;
      logic load;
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
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= behind_valid ? behind_data : push_data;
      end
    end
  end

endmodule
