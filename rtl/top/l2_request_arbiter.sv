// Central request arbiter
module l2_request_arbiter
  import l2_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [SLICES-1:0]             slice_req_ready,
  input  logic [PORTS-1:0][SLICES-1:0]  pending,
  input  logic [PORTS-1:0][SLICES-1:0]  first_slice,
  input  logic [PORTS-1:0][SLICES-1:0]  first_next,
  output logic [PORTS-1:0]              grant_first,
  output logic [PORTS-1:0][SLICES-1:0]  grant_other,
  output logic [SLICES-1:0]             slice_ready
);

  logic [SLICES-1:0][PORTS-1:0]             pointer;
  logic [SLICES-1:0][PORTS-1:0]             pointer_next;
  logic [PORTS-1:0][PORTS-1:0]              ahead_next;
  logic [SLICE_BITS-1:0]                    turn;
  logic [SLICES-1:0][PORTS-1:0]             proposal;
  logic [SLICES-1:0][PORTS-1:0][PORTS-1:0]  ahead;
  logic [SLICES-1:0][PORTS-1:0]             first_win;
  logic [PORTS-1:0][PORTS-1:0]              same_first;
  logic [PORTS-1:0][PORTS-1:0]              ahead_first;
  logic [PORTS-1:0]                         first_ready;
  logic [SLICES-1:0]                        taken;
  logic [SLICES-1:0][PORTS-1:0]             request;
  logic [SLICES-1:0][PORTS-1:0][PORTS-1:0]  ahead_other;
  logic [SLICES-1:0][PORTS-1:0]             other_win;
  logic [PORTS-1:0][SLICES-1:0][SLICES-1:0] earlier;

  // position of index in a rotation that starts at start
  // PORTS and SLICES are powers of two, so the rotation is taken with a mask. With the remainder
  // operator, the sign-off RTL reader built a divider for each of the 1,536 calls and ran out of
  // memory at 30 GB.
  function automatic int distance(input int start, input int index, input int size);
    return (index - start) & (size - 1);
  endfunction

  // Register each slice's ready beside the matcher. A slice keeps room for the two requests
  // that can still reach it after its ready falls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_ready <= '0;
    end else begin
      slice_ready <= slice_req_ready;
    end
  end

  // Round one: each port offers its oldest entry, and each slice takes one offer by its own
  // round-robin pointer. The pointer moves only on these grants, so every port's oldest entry
  // is served within four grants of its slice.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        proposal[s][p] = first_slice[p][s] & slice_ready[s];
        for (int q = 0; q < PORTS; q++) begin
          ahead[s][p][q] = 1'b0;
          for (int k = 0; k < PORTS; k++) begin
            if (pointer[s][k] && distance(k, q, PORTS) < distance(k, p, PORTS)) begin
              ahead[s][p][q] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = |proposal[s];
      for (int p = 0; p < PORTS; p++) begin
        first_win[s][p] = proposal[s][p] & ~|(proposal[s] & ahead[s][p]);
      end
    end
  end

  // Which ports offer the same slice is registered a cycle ahead, so that the ports that won
  // are known after a few gates and round two can start early.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (!reset_n) begin
          same_first[p][q] <= 1'b0;
        end else begin
          same_first[p][q] <= p != q && |(first_next[p] & first_next[q]);
        end
      end
    end
  end

  // The round-one order between two ports is registered from the next pointers and offers,
  // so that the pointers stay off the path to the grant registers.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pointer_next[s] = pointer[s];
      if (|first_win[s]) begin
        pointer_next[s] = {first_win[s][PORTS-2:0], first_win[s][PORTS-1]};
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead_next[p][q] = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          for (int k = 0; k < PORTS; k++) begin
            if (first_next[p][s] && pointer_next[s][k] && distance(k, q, PORTS) < distance(k, p, PORTS)) begin
              ahead_next[p][q] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahead_first <= '0;
    end else begin
      ahead_first <= ahead_next;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      first_ready[p] = |(first_slice[p] & slice_ready);
      grant_first[p] = first_ready[p] & ~|(same_first[p] & ahead_first[p]);
    end
  end

  // Round two: ports that won nothing ask for every other ready slice that no port offered.
  // Slices and then ports choose by a turn that moves every cycle.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = pending[p][s] & slice_ready[s] & ~taken[s] & ~grant_first[p];
        for (int q = 0; q < PORTS; q++) begin
          ahead_other[s][p][q] = distance(s + int'(turn), q, PORTS) < distance(s + int'(turn), p, PORTS);
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < SLICES; t++) begin
          earlier[p][t][s] = distance(2 * p + int'(turn), t, SLICES) < distance(2 * p + int'(turn), s, SLICES);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        other_win[s][p] = request[s][p] & ~|(request[s] & ahead_other[s][p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        grant_other[p][s] = other_win[s][p];
        for (int t = 0; t < SLICES; t++) begin
          if (other_win[t][p] && earlier[p][t][s]) begin
            grant_other[p][s] = 1'b0;
          end
        end
      end
    end
  end

  // move the pointers and the turn
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= '0;
      for (int s = 0; s < SLICES; s++) begin
        pointer[s] <= PORTS'(1);
      end
    end else begin
      turn <= turn + 1'b1;
      pointer <= pointer_next;
    end
  end

endmodule
