// Merging skid buffer
module l2_merge_skid #(
  parameter int INPUTS = 2,
  parameter int WIDTH = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic [INPUTS-1:0]            in_valid,
  input  logic [INPUTS-1:0]            in_last,
  input  logic [INPUTS-1:0]            in_allow,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic [INPUTS-1:0]            in_ready,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  localparam int INDEX_BITS = $clog2(INPUTS);

  logic [INPUTS-1:0]     in_fire;
  logic                  any_fire;
  logic                  last_fire;
  logic                  out_fire;
  logic [WIDTH-1:0]      selected_data;
  logic                  skid_valid;
  logic [WIDTH-1:0]      skid_data;
  logic                  skid_valid_next;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_clock;
  logic                  skid_clock;
  logic                  locked;
  logic                  locked_next;
  logic [INDEX_BITS-1:0] owner;
  logic [INDEX_BITS-1:0] owner_next;
  logic [INDEX_BITS-1:0] fired_index;
  logic [INDEX_BITS-1:0] index;
  logic [INPUTS-1:0]     waiting;
  logic [INPUTS-1:0]     pick;
  logic [INPUTS-1:0]     ready_next;

  // detect transfers
  assign in_fire = in_valid & in_ready;
  assign any_fire = |in_fire;
  assign last_fire = |(in_fire & in_last);
  assign out_fire = out_valid & out_ready;

  // take the input that holds ready
  always_comb begin
    selected_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (in_ready[i]) begin
        selected_data = selected_data | in_data[i];
      end
    end
  end

  // Fill the main register, then the skid. The gates open on the registered ready rather than on
  // a transfer, because in_valid arrives late from the slices and a gate enable must settle well
  // ahead of the registers' edge. A register loaded without a transfer stays invalid.
  assign main_load = (skid_valid & out_fire) | (|in_ready & ~skid_valid & (~out_valid | out_fire));
  assign skid_load = |in_ready & out_valid & ~out_fire;
  assign skid_valid_next = (any_fire & out_valid & ~out_fire) | (skid_valid & ~out_fire);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid | any_fire | (out_valid & ~out_fire);
      skid_valid <= skid_valid_next;
    end
  end

  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : selected_data;
  end

  l2_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= selected_data;
  end

  // find the input that transferred
  always_comb begin
    fired_index = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (in_fire[i]) begin
        fired_index = INDEX_BITS'(i);
      end
    end
  end

  // hold the grant until the last beat
  assign locked_next = any_fire ? ~last_fire : locked;
  assign owner_next = any_fire ? fired_index : owner;

  // Prefer inputs that are surely valid next cycle. The input that just transferred may
  // have nothing more, so it keeps ready only when no other input waits.
  assign waiting = in_valid & ~in_fire & in_allow;

  always_comb begin
    pick = '0;
    for (int offset = INPUTS; offset > 0; offset--) begin
      index = owner_next + INDEX_BITS'(offset);
      if (waiting[index]) begin
        pick = '0;
        pick[index] = 1'b1;
      end
    end
    if (pick == '0) begin
      pick = in_fire & in_allow;
    end
  end

  always_comb begin
    ready_next = '0;
    if (!skid_valid_next) begin
      if (locked_next) begin
        ready_next[owner_next] = 1'b1;
      end else begin
        ready_next = pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= '0;
      locked <= 1'b0;
      owner <= '0;
    end else begin
      in_ready <= ready_next;
      locked <= locked_next;
      owner <= owner_next;
    end
  end

endmodule
