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
  input  logic                                   stage_r_lookup,
  input  logic                                   stage_r_store,
  input  logic [SET_BITS-1:0]                    stage_r_set,
  input  logic                                   stage_c_lookup,
  input  logic                                   stage_c_store,
  input  logic [SET_BITS-1:0]                    stage_c_set,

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

  // lookup issued this cycle
  output logic                                   issue_valid,
  output slice_request_t                         issue_request,
  output logic                                   issue_copy
);

  localparam int N = RQ_ENTRIES;

  logic [N-1:0] valid;
  logic [N-1:0][N-1:0] older;
  logic [N-1:0] wait_miss;
  logic [N-1:0][MISS_INDEX_BITS-1:0] wait_index;
  logic [N-1:0] wait_free;
  slice_request_t [N-1:0] request;

  logic held_valid;
  slice_request_t held_request;
  logic held_copy;
  logic held_issue;
  logic [$clog2(RETURN_ENTRIES+1)-1:0] held_count;

  slice_request_t arriving;
  logic [N-1:0] incoming;
  logic [N-1:0] returning;
  logic [N-1:0] hazard;
  logic [N-1:0] eligible;
  logic [N-1:0] pick;
  logic [RQ_INDEX_BITS-1:0] arrival_slot;
  logic [RQ_INDEX_BITS-1:0] return_slot_alone;
  logic [RQ_INDEX_BITS-1:0] return_slot_behind;
  logic [RQ_INDEX_BITS-1:0] return_slot;
  logic [RQ_INDEX_BITS:0] occupancy;
  logic [RQ_INDEX_BITS+1:0] staying;
  logic room_alone;
  logic room_behind;
  logic ready_alone;
  logic ready_behind;
  logic return_to_queue;
  logic return_to_register;
  logic queue_turn;
  logic response_room;
  logic store_room;
  logic buffer_full;
  logic [1:0] copy_blocked;
  logic [RQ_INDEX_BITS-1:0] arrived_slot;

  always_comb begin
    arriving.write = req_write;
    arriving.address.tag = req_tag;
    arriving.address.set = req_set;
    arriving.address.beat = req_beat;
    arriving.byte_enable = req_be;
    arriving.write_data = req_wdata;
    arriving.id = req_id;
    arriving.port = req_port;
    arriving.replay = 1'b0;
    arriving.repair_tag = 1'b0;
    arriving.repair_way = '0;
    arriving.other_hit = 1'b0;
    arriving.other_tag_bad = '0;
    arriving.other_data_bad = '0;
    arriving.other_row = '0;
  end

  // Give fills, then evictions, the macros of both copies ahead of every lookup
  assign fill_grant = fill_request;
  assign evict_grant = evict_request && !fill_request;

  // Keep room for every response and store in flight
  assign response_room = 32'(response_count) + 32'(stage_r_lookup) + 32'(stage_c_lookup) < RSPQ_ENTRIES;
  assign store_room = 32'(buffer_free) > 32'(stage_r_store) + 32'(stage_c_store);
  assign buffer_full = buffer_free == '0;

  // Hold lookups in a copy whose write register must empty first
  assign copy_blocked[0] = pending_a && (fill_hold || buffer_full);
  assign copy_blocked[1] = pending_b && (fill_hold || buffer_full);

  // Find every entry's hazards from registered state only, so that a request can issue in the
  // cycle after it arrives without any logic behind the late request pins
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

      in_flight = (stage_r_lookup && stage_r_set == request[entry].address.set)
                  || (stage_c_lookup && stage_c_set == request[entry].address.set);

      hazard[entry] = ordered || buffered || missing || waiting || in_flight;
    end
  end

  // Issue a returned request first, then the oldest eligible one
  assign held_copy = held_request.address.set[0] ^ held_request.replay;
  assign held_issue = held_valid && !walk_active && !fill_grant && !evict_grant && !copy_blocked[held_copy];
  assign queue_turn = !walk_active && !held_valid && !fill_grant && !evict_grant;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      eligible[entry] = valid[entry] && !hazard[entry] && response_room
                        && !copy_blocked[request[entry].address.set[0] ^ request[entry].replay]
                        && (!request[entry].write || store_room);
    end
    for (int entry = 0; entry < N; entry++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int other = 0; other < N; other++) begin
        older_eligible = older_eligible || (eligible[other] && older[other][entry]);
      end
      pick[entry] = queue_turn && eligible[entry] && !older_eligible;
    end

    issue_valid = held_issue || |pick;
    issue_request = held_request;
    if (!held_valid) begin
      issue_request = '0;
      for (int entry = 0; entry < N; entry++) begin
        issue_request = issue_request | (request[entry] & {$bits(slice_request_t){pick[entry]}});
      end
    end
    issue_copy = issue_request.address.set[0] ^ issue_request.replay;
  end

  // Place an arrival, and a returned request when the queue keeps room for what ready allowed;
  // both cases are worked out ahead, so that req_valid only selects between them
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < N; entry++) begin
      occupancy = occupancy + (RQ_INDEX_BITS+1)'(valid[entry]);
    end
    staying = (RQ_INDEX_BITS+2)'(occupancy) - (RQ_INDEX_BITS+2)'(|pick);

    arrival_slot = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        arrival_slot = RQ_INDEX_BITS'(entry);
      end
    end
    return_slot_behind = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry] && arrival_slot != RQ_INDEX_BITS'(entry)) begin
        return_slot_behind = RQ_INDEX_BITS'(entry);
      end
    end
    return_slot_alone = arrival_slot;

    room_alone = 32'(staying) + 32'(req_ready) + 2 <= N;
    room_behind = 32'(staying) + 32'(req_ready) + 3 <= N;
    ready_alone = 32'(staying) + 32'(req_ready) + 1 <= N;
    ready_behind = 32'(staying) + 32'(req_ready) + 2 <= N;

    return_to_queue = return_valid && (req_valid ? room_behind : room_alone);
    return_to_register = return_valid && !return_to_queue;
    return_slot = req_valid ? return_slot_behind : return_slot_alone;

    for (int entry = 0; entry < N; entry++) begin
      incoming[entry] = req_valid && arrival_slot == RQ_INDEX_BITS'(entry);
      returning[entry] = return_to_queue && return_slot == RQ_INDEX_BITS'(entry);
    end
  end

  // Entry state
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic payload_clock;
    slice_request_t stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        older[entry] <= '0;
        wait_miss[entry] <= 1'b0;
        wait_index[entry] <= '0;
        wait_free[entry] <= 1'b0;
      end else begin
        valid[entry] <= incoming[entry] || returning[entry] || (valid[entry] && !pick[entry]);

        // A returned request is older than all others, an arrival younger
        for (int other = 0; other < N; other++) begin
          if (incoming[entry]) begin
            older[entry][other] <= 1'b0;
          end else if (returning[entry]) begin
            older[entry][other] <= other != entry;
          end else if (incoming[other]) begin
            older[entry][other] <= valid[entry];
          end else if (returning[other]) begin
            older[entry][other] <= 1'b0;
          end
        end

        if (returning[entry]) begin
          wait_miss[entry] <= return_wait_miss;
          wait_index[entry] <= return_wait_index;
          wait_free[entry] <= return_wait_free;
        end else begin
          wait_miss[entry] <= !incoming[entry] && wait_miss[entry] && miss_open[wait_index[entry]];
          wait_free[entry] <= !incoming[entry] && wait_free[entry] && &miss_open;
        end
      end
    end

    l2_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (incoming[entry] || returning[entry]),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      stored <= incoming[entry] ? arriving : return_request;
    end

    assign request[entry] = stored;
  end

  // Show the store that arrived at the last edge to the repair queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_store <= 1'b0;
      arrived_slot <= '0;
    end else begin
      arrived_store <= req_valid && req_write;
      arrived_slot <= arrival_slot;
    end
  end

  assign arrived_address = request[arrived_slot].address;

  // Keep returned requests that find no room in the queue, and block the queue until they leave
  l2_shift_queue #(
    .WIDTH ($bits(slice_request_t)),
    .DEPTH (RETURN_ENTRIES)
  ) u_return_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (return_to_register),
    .push_data  (return_request),
    .pop        (held_issue),
    .head_valid (held_valid),
    .head_data  (held_request),
    .count      (held_count)
  );

  // An arrival always finds a free entry, and a returned request room in one of the two queues
  a_arrival_room: assert property (@(posedge clk) disable iff (!rst_n) req_valid |-> !(&valid));
  a_return_room: assert property (@(posedge clk) disable iff (!rst_n)
                                  return_to_register |-> 32'(held_count) - 32'(held_issue) < RETURN_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !walk_active && (req_valid ? ready_behind : ready_alone);
    end
  end

endmodule
