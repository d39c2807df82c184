// Request queue and issue choice
module l2_request_queue
  import l2_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   walk_active,

  // requests from the top
  input  logic                                   req_valid,
  input  logic                                   req_write,
  input  logic [TAG_BITS-1:0]                    req_tag,
  input  logic [SET_BITS-1:0]                    req_set,
  input  logic [BEAT_BITS-1:0]                   req_beat,
  input  logic [DATA_BITS-1:0]                   req_wdata,
  input  logic [BYTE_ENABLES-1:0]                req_be,
  input  logic [ID_BITS-1:0]                     req_id,
  input  logic [PORT_BITS-1:0]                   req_port,
  output logic                                   req_ready,

  // requests sent back by the check stage
  input  logic                                   return_valid,
  input  slice_request_t                         return_request,
  input  logic                                   return_wait_miss,
  input  logic [MISS_INDEX_BITS-1:0]             return_wait_index,
  input  logic                                   return_wait_free,

  // lookups in flight
  input  logic                                   compare_lookup,
  input  logic                                   compare_store,
  input  logic [SET_BITS-1:0]                    compare_set,
  input  logic                                   check_lookup,
  input  logic                                   check_store,
  input  logic [SET_BITS-1:0]                    check_set,

  // hazards and room
  input  logic [SB_ENTRIES-1:0]                  buffer_active,
  input  beat_address_t [SB_ENTRIES-1:0]         buffer_addresses,
  input  logic [$clog2(SB_ENTRIES+1)-1:0]        buffer_free,
  input  logic [MISS_ENTRIES-1:0]                miss_open,
  input  logic [MISS_ENTRIES-1:0][TAG_BITS-1:0]  miss_tags,
  input  logic [MISS_ENTRIES-1:0][SET_BITS-1:0]  miss_sets,
  input  logic [$clog2(RSPQ_ENTRIES+1)-1:0]      response_count,

  // macro cycles taken by fills and evictions
  input  logic                                   fill_request,
  input  logic                                   evict_request,
  input  logic                                   fill_hold,
  input  logic                                   pending_a,
  input  logic                                   pending_b,
  output logic                                   fill_grant,
  output logic                                   evict_grant,

  // store captured at the last edge
  output logic                                   arrived_store,
  output beat_address_t                          arrived_address,

  // copies that a lookup may take this cycle, known early enough to decide their writes
  output logic [1:0]                             may_read,

  // lookup issued this cycle, and its macro address in each copy
  output logic                                   issue_valid,
  output slice_request_t                         issue_request,
  output logic                                   issue_copy,
  output logic                                   issue_read_a,
  output logic                                   issue_read_b,
  output logic [MACRO_ADDRESS_BITS-1:0]          issue_address_a,
  output logic [MACRO_ADDRESS_BITS-1:0]          issue_address_b
);

  localparam int N = RQ_ENTRIES;

  logic [N-1:0] valid;
  logic [N-1:0] fresh;
  logic [N-1:0] saved_hazard;
  logic [N-1:0][N-1:0] older;
  logic [N-1:0] wait_miss;
  logic [N-1:0][MISS_INDEX_BITS-1:0] wait_index;
  logic [N-1:0] wait_free;
  slice_request_t [N-1:0] request;
  logic [N-1:0] copy;

  typedef struct packed {
    logic                       wait_miss;
    logic [MISS_INDEX_BITS-1:0] wait_index;
    logic                       wait_free;
    slice_request_t             request;
  } held_t;

  logic held_valid;
  held_t held;
  held_t held_push;
  slice_request_t held_request;
  logic held_copy;
  logic held_waiting;
  logic held_issue;
  logic held_move;
  logic [$clog2(RETURN_ENTRIES+1)-1:0] held_count;
  logic room;
  logic entering;
  slice_request_t entering_request;
  logic entering_wait_miss;
  logic [MISS_INDEX_BITS-1:0] entering_wait_index;
  logic entering_wait_free;

  slice_request_t arriving;
  logic [N-1:0] incoming;
  logic [N-1:0] returning;
  logic [N-1:0] next_hazard;
  logic [N-1:0] current_hazard;
  logic [N-1:0] waiting_hazard;
  logic [N-1:0] ready_now;
  logic [N-1:0] settled;
  logic [N-1:0] choose;
  logic [N-1:0] pick;
  logic [RQ_INDEX_BITS-1:0] arrival_slot;
  logic [RQ_INDEX_BITS-1:0] return_slot;
  logic [RQ_INDEX_BITS:0] occupancy;
  logic ready_alone;
  logic ready_behind;
  logic return_to_queue;
  logic return_to_register;
  logic queue_turn;
  logic response_room;
  logic store_room;
  logic buffer_full;
  logic [1:0] copy_blocked;
  logic [N-1:0] arrival_entries;
  logic [N-1:0] arrived_entries;
  logic ready_held;
  logic ready_before;
  logic [2:0] promised;

  always_comb begin
    arriving = '0;
    arriving.write = req_write;
    arriving.address.tag = req_tag;
    arriving.address.set = req_set;
    arriving.address.beat = req_beat;
    arriving.byte_enable = req_be;
    arriving.write_data = req_wdata;
    arriving.id = req_id;
    arriving.port = req_port;
  end

  // Give fills, then evictions, the macros of both copies ahead of every lookup
  assign fill_grant = fill_request;
  assign evict_grant = evict_request && !fill_request;

  // Keep room for every response and store in flight, and for a returned request that waits
  assign response_room = 32'(response_count) + 32'(compare_lookup) + 32'(check_lookup) + 32'(held_valid) < RSPQ_ENTRIES;
  assign store_room = 32'(buffer_free) > 32'(compare_store) + 32'(check_store) + 32'(held_valid && held_request.write);
  assign buffer_full = buffer_free == '0;

  // Hold lookups in a copy whose write register must empty first
  assign copy_blocked[0] = pending_a && (fill_hold || buffer_full);
  assign copy_blocked[1] = pending_b && (fill_hold || buffer_full);

  // Work out every entry's hazards from registered state. Only a request that arrived at the last
  // edge uses this cycle's hazard. The others use the one registered for them, which counts the
  // lookup issued now as in flight.
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      logic ordered;
      logic buffered;
      logic missing;
      logic waiting;
      logic in_flight;

      ordered = 1'b0;
      for (int other = 0; other < N; other++) begin
        ordered = ordered || (valid[other] && older[other][entry] && request[other].address == request[entry].address);
      end

      buffered = 1'b0;
      for (int other = 0; other < SB_ENTRIES; other++) begin
        buffered = buffered || (buffer_active[other] && buffer_addresses[other] == request[entry].address);
      end
      buffered = buffered && !request[entry].write;

      missing = 1'b0;
      for (int other = 0; other < MISS_ENTRIES; other++) begin
        missing = missing || (miss_open[other] && miss_tags[other] == request[entry].address.tag
                              && miss_sets[other] == request[entry].address.set);
      end

      waiting = (wait_miss[entry] && miss_open[wait_index[entry]]) || (wait_free[entry] && &miss_open);

      in_flight = (compare_lookup && compare_set == request[entry].address.set)
                  || (check_lookup && check_set == request[entry].address.set);

      current_hazard[entry] = ordered || buffered || missing || in_flight;
      waiting_hazard[entry] = waiting;
    end
  end

  // Count a returned request that moves into the queue now, because it becomes the oldest entry
  // only at the next edge and must not be overtaken then. A request returned by the check stage
  // is still counted through check_set.
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      next_hazard[entry] = current_hazard[entry] || waiting_hazard[entry]
                           || (issue_valid && issue_request.address.set == request[entry].address.set)
                           || (held_move && held_request.address.set == request[entry].address.set);
    end
  end

  // Issue a returned request first, once what it waits for has come. While the only returned
  // request waits, the queue goes on beside it, except into its set, as long as every lookup in
  // flight can still find a return entry.
  assign held_request = held.request;
  assign held_copy = held_request.address.set[0] ^ held_request.replay;
  assign held_waiting = (held.wait_miss && miss_open[held.wait_index]) || (held.wait_free && &miss_open);
  assign held_issue = held_valid && !held_waiting && !walk_active && !fill_grant && !evict_grant
                      && !copy_blocked[held_copy];
  assign queue_turn = !walk_active && !fill_grant && !evict_grant && !held_issue
                      && (!held_valid || (held_count == 1 && held_waiting && !(compare_lookup && check_lookup)));

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      copy[entry] = request[entry].address.set[0] ^ request[entry].replay;
      ready_now[entry] = valid[entry] && (fresh[entry] || !saved_hazard[entry]) && response_room
                         && !copy_blocked[copy[entry]] && (!request[entry].write || store_room)
                         && !(held_valid && held_request.address.set == request[entry].address.set);
      settled[entry] = ready_now[entry] && !fresh[entry] && !saved_hazard[entry];
    end

    // A copy may read if a returned or queued request could issue into it. A new request counts
    // before its hazard is known, so that the copy's write never waits for that check.
    may_read[0] = (held_issue && !held_copy) || (queue_turn && |(ready_now & ~copy));
    may_read[1] = (held_issue && held_copy) || (queue_turn && |(ready_now & copy));

    // Choose the oldest settled entry, else the fresh one before its hazard is known, and send
    // the choice to the macros. A fresh entry is younger than every other, so it is chosen only
    // when nothing else could issue, and its hazard then cancels the read without losing a
    // cycle. This keeps the hazard compare off the macro address.
    for (int entry = 0; entry < N; entry++) begin
      logic older_settled;
      older_settled = 1'b0;
      for (int other = 0; other < N; other++) begin
        older_settled = older_settled || (settled[other] && older[other][entry]);
      end
      choose[entry] = queue_turn && (settled[entry] || (fresh[entry] && ready_now[entry])) && !older_settled;
      pick[entry] = choose[entry] && !(fresh[entry] && current_hazard[entry]);
    end

    issue_valid = held_issue || |pick;
    issue_request = held_request;
    if (!held_issue) begin
      issue_request = '0;
      for (int entry = 0; entry < N; entry++) begin
        issue_request = issue_request | (request[entry] & {$bits(slice_request_t){choose[entry]}});
      end
    end
    issue_copy = issue_request.address.set[0] ^ issue_request.replay;

    // Enable the macros for the choice too. A fresh entry whose hazard cancels its issue then
    // costs one read that nothing captures, and the hazard compare stays off the enables.
    issue_read_a = (held_issue && !held_copy) || |(choose & ~copy);
    issue_read_b = (held_issue && held_copy) || |(choose & copy);

    // Give each copy its own read address as one AND-OR, which is 0 unless that copy may read
    issue_address_a = {held_request.address.set, held_request.address.beat}
                      & {MACRO_ADDRESS_BITS{held_issue && !held_copy}};
    issue_address_b = {held_request.address.set, held_request.address.beat}
                      & {MACRO_ADDRESS_BITS{held_issue && held_copy}};
    for (int entry = 0; entry < N; entry++) begin
      issue_address_a = issue_address_a | ({request[entry].address.set, request[entry].address.beat}
                                           & {MACRO_ADDRESS_BITS{choose[entry] && !copy[entry]}});
      issue_address_b = issue_address_b | ({request[entry].address.set, request[entry].address.beat}
                                           & {MACRO_ADDRESS_BITS{choose[entry] && copy[entry]}});
    end
  end

  // Keep the lowest free entry for an arrival and place a returned request in another one, so
  // that the late req_valid only writes the valid bit, the gate enable and the arrival flops.
  // The counts are compared for both outcomes of the issue choice, which then only selects.
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < N; entry++) begin
      occupancy = occupancy + (RQ_INDEX_BITS+1)'(valid[entry]);
    end

    arrival_slot = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        arrival_slot = RQ_INDEX_BITS'(entry);
      end
    end
    return_slot = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry] && arrival_slot != RQ_INDEX_BITS'(entry)) begin
        return_slot = RQ_INDEX_BITS'(entry);
      end
    end

    // Ready in a cycle lets one request arrive two cycles later, so the two readies given last
    // stand for arrivals still to come
    promised = 3'(ready_held) + 3'(ready_before);
    ready_alone = |pick ? 32'(occupancy) + 32'(promised) <= N : 32'(occupancy) + 32'(promised) + 1 <= N;
    ready_behind = |pick ? 32'(occupancy) + 32'(promised) + 1 <= N : 32'(occupancy) + 32'(promised) + 2 <= N;

    room = |pick ? 32'(occupancy) + 32'(promised) + 2 <= N : 32'(occupancy) + 32'(promised) + 3 <= N;
    return_to_queue = return_valid && room;
    return_to_register = return_valid && !room;

    // Move a waiting returned request into the queue when room is left over
    held_move = held_valid && held_waiting && !return_valid && room;
    entering = return_to_queue || held_move;
    entering_request = return_valid ? return_request : held_request;
    entering_wait_miss = return_valid ? return_wait_miss : held.wait_miss;
    entering_wait_index = return_valid ? return_wait_index : held.wait_index;
    entering_wait_free = return_valid ? return_wait_free : held.wait_free;

    for (int entry = 0; entry < N; entry++) begin
      arrival_entries[entry] = !valid[entry] && arrival_slot == RQ_INDEX_BITS'(entry);
      incoming[entry] = req_valid && arrival_slot == RQ_INDEX_BITS'(entry);
      returning[entry] = entering && return_slot == RQ_INDEX_BITS'(entry);
    end
  end

  // Entry state
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic payload_clock;
    logic arrival_entry;
    slice_request_t stored;

    assign arrival_entry = arrival_entries[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        fresh[entry] <= 1'b0;
        saved_hazard[entry] <= 1'b1;
        older[entry] <= '0;
        wait_miss[entry] <= 1'b0;
        wait_index[entry] <= '0;
        wait_free[entry] <= 1'b0;
      end else begin
        valid[entry] <= incoming[entry] || returning[entry] || (valid[entry] && !pick[entry]);
        fresh[entry] <= incoming[entry];
        saved_hazard[entry] <= returning[entry] || next_hazard[entry];

        // Keep a free entry's column ready for an arrival, and make a returned request the oldest
        for (int other = 0; other < N; other++) begin
          if (arrival_entry) begin
            older[entry][other] <= 1'b0;
          end else if (returning[entry]) begin
            older[entry][other] <= other != entry;
          end else if (!valid[other] && arrival_slot == RQ_INDEX_BITS'(other)) begin
            older[entry][other] <= valid[entry] || returning[entry];
          end else if (returning[other]) begin
            older[entry][other] <= 1'b0;
          end
        end

        if (returning[entry]) begin
          wait_miss[entry] <= entering_wait_miss;
          wait_index[entry] <= entering_wait_index;
          wait_free[entry] <= entering_wait_free;
        end else begin
          wait_miss[entry] <= valid[entry] && wait_miss[entry] && miss_open[wait_index[entry]];
          wait_free[entry] <= valid[entry] && wait_free[entry] && &miss_open;
        end
      end
    end

    // Open the free arrival slot's gate every cycle, so that the late req_valid reaches no gate
    l2_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (arrival_entry || returning[entry]),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      stored <= arrival_entry ? arriving : entering_request;
    end

    assign request[entry] = stored;
  end

  // Show the store that arrived at the last edge to the repair queue. The entry is kept one-hot
  // and read with an AND-OR, because a 3-bit slot can name entries that do not exist.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_store <= 1'b0;
      arrived_entries <= '0;
    end else begin
      arrived_store <= req_valid && req_write;
      arrived_entries <= arrival_entries;
    end
  end

  always_comb begin
    arrived_address = '0;
    for (int entry = 0; entry < N; entry++) begin
      arrived_address = arrived_address | (request[entry].address & {$bits(beat_address_t){arrived_entries[entry]}});
    end
  end

  // Keep returned requests that find no room in the queue
  assign held_push = '{wait_miss: return_wait_miss, wait_index: return_wait_index, wait_free: return_wait_free,
                       request: return_request};

  l2_shift_queue #(
    .WIDTH ($bits(held_t)),
    .DEPTH (RETURN_ENTRIES)
  ) u_return_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (return_to_register),
    .push_data  (held_push),
    .pop        (held_issue || held_move),
    .head_valid (held_valid),
    .head_data  (held),
    .count      (held_count)
  );

  // A fresh entry is older than none
  for (genvar entry = 0; entry < N; entry++) begin : g_fresh_youngest
    a_fresh_youngest: assert property (@(posedge clk) disable iff (!rst_n) fresh[entry] |-> older[entry] == '0);
  end

  // An arrival always finds a free entry, and a returned request room in one of the two queues
  a_arrival_room: assert property (@(posedge clk) disable iff (!rst_n) req_valid |-> !(&valid));
  a_return_room: assert property (@(posedge clk) disable iff (!rst_n)
                                  return_to_register |-> 32'(held_count) - 32'(held_issue || held_move) < RETURN_ENTRIES);

  // Drive the port from its own flop and use a copy inside, to keep the port's load small
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      ready_held <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      req_ready <= !walk_active && (req_valid ? ready_behind : ready_alone);
      ready_held <= !walk_active && (req_valid ? ready_behind : ready_alone);
      ready_before <= ready_held;
    end
  end

endmodule
