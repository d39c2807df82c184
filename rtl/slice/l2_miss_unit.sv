// Miss entries, eviction and fill
module l2_miss_unit
  import l2_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   walk_active,

  // allocation from the check stage
  input  logic                                   alloc_valid,
  input  logic [TAG_BITS-1:0]                    alloc_tag,
  input  logic [SET_BITS-1:0]                    alloc_set,
  input  logic [WAY_BITS-1:0]                    alloc_way,
  input  logic                                   alloc_store,
  input  logic [SB_INDEX_BITS-1:0]               alloc_buffer_index,
  input  logic [BEAT_BITS-1:0]                   alloc_beat,
  input  logic [BYTE_ENABLES-1:0]                alloc_byte_enable,
  output logic [MISS_ENTRIES-1:0]                open,
  output logic [MISS_ENTRIES-1:0][TAG_BITS-1:0]  open_tags,
  output logic [MISS_ENTRIES-1:0][SET_BITS-1:0]  open_sets,
  output logic [MISS_ENTRIES-1:0][WAY_BITS-1:0]  open_ways,
  output logic [MISS_ENTRIES-1:0][(1<<BEAT_BITS)-1:0] open_beats,
  output logic [MISS_INDEX_BITS-1:0]             free_index,

  // store buffer
  input  logic [SB_ENTRIES-1:0]                  buffer_active,
  input  beat_address_t [SB_ENTRIES-1:0]         buffer_addresses,
  input  logic [SB_ENTRIES-1:0][WAY_BITS-1:0]    buffer_ways,
  output logic [SB_INDEX_BITS-1:0]               buffer_read_index,
  input  logic [DATA_BITS-1:0]                   buffer_read_data,
  output logic                                   buffer_release,
  output logic [SB_INDEX_BITS-1:0]               buffer_release_index,

  // victim readout through the compare register
  output logic                                   evict_request,
  output read_kind_t                             evict_kind,
  output logic [SET_BITS-1:0]                    evict_set,
  output logic [BEAT_BITS-1:0]                   evict_read_beat,
  output logic [WAY_BITS-1:0]                    evict_way,
  input  logic                                   evict_grant,
  input  logic                                   tag_result_valid,
  input  logic                                   tag_result_dirty,
  input  logic [TAG_BITS-1:0]                    tag_result_tag,
  input  logic                                   data_result_valid,
  input  logic [DATA_BITS-1:0]                   data_result,

  // fill writes through the write registers
  input  logic                                   pending_a,
  input  logic                                   pending_b,
  output logic                                   fill_hold,
  output logic                                   fill_load,
  output write_entry_t                           fill_write,
  output logic                                   fill_request,
  output logic                                   fill_row_read,
  input  logic                                   fill_grant,

  // memory side
  output logic                                   miss_valid,
  input  logic                                   miss_ready,
  output logic [LINE_BITS-1:0]                   miss_line,
  output logic [MISS_INDEX_BITS-1:0]             miss_entry,
  input  logic                                   fill_valid,
  output logic                                   fill_ready,
  input  logic [MISS_INDEX_BITS-1:0]             fill_entry,
  input  logic [BEAT_BITS-1:0]                   fill_beat,
  input  logic [DATA_BITS-1:0]                   fill_data,
  output logic                                   evict_valid,
  input  logic                                   evict_ready,
  output logic [LINE_BITS-1:0]                   evict_line,
  output logic [BEAT_BITS-1:0]                   evict_beat,
  output logic [DATA_BITS-1:0]                   evict_data
);

  localparam int M = MISS_ENTRIES;
  localparam int BEATS = 1 << BEAT_BITS;
  localparam int FILL_WIDTH = MISS_INDEX_BITS + BEAT_BITS + DATA_BITS;
  localparam int EVICT_WIDTH = LINE_BITS + BEAT_BITS + DATA_BITS;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_ALLOCATED,
    ENTRY_EVICTING,
    ENTRY_SENDING,
    ENTRY_FILLING,
    ENTRY_CLOSING
  } entry_state_t;

  typedef enum logic [1:0] {
    EVICT_IDLE,
    EVICT_TAG,
    EVICT_TAG_WAIT,
    EVICT_DATA
  } evict_step_t;

  typedef enum logic [1:0] {
    FILL_HOLD,
    FILL_ROW,
    FILL_CAPTURE,
    FILL_WRITE
  } fill_step_t;

  entry_state_t [M-1:0] state;
  logic [M-1:0] store_pending;
  logic [M-1:0] dirty;
  logic [M-1:0][BEATS-1:0] beats_done;
  logic [M-1:0][SB_INDEX_BITS-1:0] buffer_index;
  logic [M-1:0][BEAT_BITS-1:0] store_beat;
  logic [M-1:0][BYTE_ENABLES-1:0] byte_enable;
  logic [M-1:0] allocate;

  evict_step_t evict_step;
  logic [MISS_INDEX_BITS-1:0] evict_index;
  logic [BEAT_BITS:0] reads_issued;
  logic [BEAT_BITS:0] reads_done;
  logic [TAG_BITS-1:0] victim_tag;
  logic [M-1:0] way_buffered;
  logic [M-1:0] evict_ready_entries;
  logic evict_start;
  logic [MISS_INDEX_BITS-1:0] evict_start_index;
  logic evict_finish;
  logic [$clog2(EVICT_ENTRIES+1)-1:0] evict_count;
  logic evict_room;

  logic [M-1:0] send_ready;
  logic send_load;
  logic [MISS_INDEX_BITS-1:0] send_index;

  fill_step_t fill_step;
  logic fill_head_valid;
  logic [FILL_WIDTH-1:0] fill_head;
  logic [MISS_INDEX_BITS-1:0] head_entry;
  logic [BEAT_BITS-1:0] head_beat;
  logic [DATA_BITS-1:0] head_data;
  logic staged_valid;
  logic [FILL_WIDTH-1:0] staged;
  logic [31:0] fill_held;
  logic fill_pop;
  logic [$clog2(FILL_ENTRIES+1)-1:0] fill_count;
  logic fill_merge;
  logic fill_last;
  logic [DATA_BITS-1:0] merged;
  logic [PARITY_BITS-1:0] merged_parity;
  logic [2:0] beats_written;

  // Entry view for the check stage
  always_comb begin
    for (int entry = 0; entry < M; entry++) begin
      open[entry] = state[entry] != ENTRY_FREE;
    end

    free_index = '0;
    for (int entry = M - 1; entry >= 0; entry--) begin
      if (!open[entry]) begin
        free_index = MISS_INDEX_BITS'(entry);
      end
    end

    for (int entry = 0; entry < M; entry++) begin
      allocate[entry] = alloc_valid && free_index == MISS_INDEX_BITS'(entry);
    end
  end

  // Start an eviction once no store of the victim way is left in the store buffer
  always_comb begin
    for (int entry = 0; entry < M; entry++) begin
      way_buffered[entry] = 1'b0;
      for (int other = 0; other < SB_ENTRIES; other++) begin
        way_buffered[entry] = way_buffered[entry]
                              || (buffer_active[other] && buffer_addresses[other].set == open_sets[entry]
                                  && buffer_ways[other] == open_ways[entry]);
      end
      evict_ready_entries[entry] = state[entry] == ENTRY_ALLOCATED && !way_buffered[entry];
    end

    evict_start_index = '0;
    for (int entry = M - 1; entry >= 0; entry--) begin
      if (evict_ready_entries[entry]) begin
        evict_start_index = MISS_INDEX_BITS'(entry);
      end
    end
    evict_start = evict_step == EVICT_IDLE && |evict_ready_entries;
  end

  // Read a victim's tag, and refill its way, only after its stores are in both copies. A store
  // to the way that comes later finds the way held and waits for the fill.
  a_evict_after_drain: assert property (@(posedge clk) disable iff (!rst_n)
                                        evict_grant && evict_step == EVICT_TAG |-> !way_buffered[evict_index]);
  a_fill_after_drain: assert property (@(posedge clk) disable iff (!rst_n)
                                       fill_pop |-> !way_buffered[head_entry]);

  // Read the victim tag, then its four beats if it is dirty
  assign evict_room = 32'(evict_count) + 32'(reads_issued) - 32'(reads_done) < EVICT_ENTRIES;
  assign evict_request = evict_step == EVICT_TAG || (evict_step == EVICT_DATA && !reads_issued[BEAT_BITS] && evict_room);
  assign evict_kind = evict_step == EVICT_TAG ? READ_EVICT_TAG : READ_EVICT_DATA;
  assign evict_set = open_sets[evict_index];
  assign evict_way = open_ways[evict_index];
  assign evict_read_beat = reads_issued[BEAT_BITS-1:0];
  assign evict_finish = (evict_step == EVICT_TAG_WAIT && tag_result_valid && !tag_result_dirty)
                        || (evict_step == EVICT_DATA && data_result_valid && reads_done == (BEAT_BITS+1)'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_step <= EVICT_IDLE;
      evict_index <= '0;
      reads_issued <= '0;
      reads_done <= '0;
    end else begin
      case (evict_step)
        EVICT_IDLE: begin
          if (evict_start) begin
            evict_step <= EVICT_TAG;
            evict_index <= evict_start_index;
          end
        end
        EVICT_TAG: begin
          if (evict_grant) begin
            evict_step <= EVICT_TAG_WAIT;
          end
        end
        EVICT_TAG_WAIT: begin
          reads_issued <= '0;
          reads_done <= '0;
          if (tag_result_valid) begin
            evict_step <= tag_result_dirty ? EVICT_DATA : EVICT_IDLE;
          end
        end
        default: begin
          if (evict_grant) begin
            reads_issued <= reads_issued + 1'b1;
          end
          if (data_result_valid) begin
            reads_done <= reads_done + 1'b1;
          end
          if (evict_finish) begin
            evict_step <= EVICT_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the victim's line address for the evict beats
  logic victim_clock;

  l2_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (evict_step == EVICT_TAG_WAIT && tag_result_valid),
    .test_enable (scan_en),
    .gated_clk   (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_tag <= tag_result_tag;
  end

  l2_shift_queue #(
    .WIDTH    (EVICT_WIDTH),
    .DEPTH    (EVICT_ENTRIES),
    .LATE_POP (1'b1)
  ) u_evict_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (data_result_valid),
    .push_data  ({victim_tag, open_sets[evict_index], reads_done[BEAT_BITS-1:0], data_result}),
    .pop        (evict_valid && evict_ready),
    .head_valid (evict_valid),
    .head_data  ({evict_line, evict_beat, evict_data}),
    .count      (evict_count)
  );

  // Send a miss only with no evict pending, so that it never passes an evict of its own line, and
  // only into an empty register, so that the late miss_ready decides nothing but the transfer
  always_comb begin
    for (int entry = 0; entry < M; entry++) begin
      send_ready[entry] = state[entry] == ENTRY_SENDING;
    end

    send_index = '0;
    for (int entry = M - 1; entry >= 0; entry--) begin
      if (send_ready[entry]) begin
        send_index = MISS_INDEX_BITS'(entry);
      end
    end
    send_load = |send_ready && !miss_valid && evict_count == '0 && evict_step == EVICT_IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= send_load || (miss_valid && !miss_ready);
    end
  end

  logic miss_clock;

  l2_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_line <= {open_tags[send_index], open_sets[send_index]};
    miss_entry <= send_index;
  end

  // Take each fill beat into a plain register first, so that the late fill_valid drives no logic,
  // then into a two-entry queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= fill_valid && fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    staged <= {fill_entry, fill_beat, fill_data};
  end

  assign fill_pop = fill_step == FILL_WRITE && fill_grant;

  l2_shift_queue #(
    .WIDTH (FILL_WIDTH),
    .DEPTH (FILL_ENTRIES)
  ) u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (staged_valid),
    .push_data  (staged),
    .pop        (fill_pop),
    .head_valid (fill_head_valid),
    .head_data  (fill_head),
    .count      (fill_count)
  );

  assign {head_entry, head_beat, head_data} = fill_head;

  // Keep the beats held here, staged or queued, at two or fewer. Ready is worked out for both
  // cases of a transfer, so that the late fill_valid only selects.
  assign fill_held = 32'(fill_count) + 32'(staged_valid) - 32'(fill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !walk_active && (fill_valid && fill_ready ? fill_held == 0 : fill_held <= 1);
    end
  end

  // Merge a waiting store into its beat of the fill
  always_comb begin
    fill_merge = store_pending[head_entry] && store_beat[head_entry] == head_beat;
    beats_written = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      beats_written = beats_written + 3'(beats_done[head_entry][beat]);
    end
    fill_last = beats_written == 3'(BEATS - 1);

    buffer_read_index = buffer_index[head_entry];
    for (int lane = 0; lane < BYTE_ENABLES; lane++) begin
      merged[8*lane +: 8] = fill_merge && byte_enable[head_entry][lane] ? buffer_read_data[8*lane +: 8] : head_data[8*lane +: 8];
    end

    fill_write.source = WRITE_FILL;
    fill_write.index = '0;
    fill_write.data = 1'b1;
    fill_write.tag = fill_last;
    fill_write.set = open_sets[head_entry];
    fill_write.beat = head_beat;
    fill_write.way = open_ways[head_entry];
    fill_write.beat_data = merged;
    merged_parity = beat_parity(merged);
    for (int way = 0; way < WAYS; way++) begin
      fill_write.row[PARITY_BITS*way +: PARITY_BITS] = open_ways[head_entry] == WAY_BITS'(way) ? merged_parity : '0;
    end
    fill_write.tag_word = make_tag_word(dirty[head_entry], open_tags[head_entry]);
  end

  // Read the row, then write data, parity and (with the last beat) the tag in both copies
  assign fill_hold = fill_head_valid && fill_step == FILL_HOLD;
  assign fill_load = fill_hold && !pending_a && !pending_b;
  assign fill_request = fill_step == FILL_ROW || fill_step == FILL_WRITE;
  assign fill_row_read = fill_step == FILL_ROW;
  assign buffer_release = fill_pop && fill_merge;
  assign buffer_release_index = buffer_index[head_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_step <= FILL_HOLD;
    end else begin
      case (fill_step)
        FILL_HOLD: begin
          if (fill_load) begin
            fill_step <= FILL_ROW;
          end
        end
        FILL_ROW: begin
          if (fill_grant) begin
            fill_step <= FILL_CAPTURE;
          end
        end
        FILL_CAPTURE: begin
          fill_step <= FILL_WRITE;
        end
        default: begin
          if (fill_grant) begin
            fill_step <= FILL_HOLD;
          end
        end
      endcase
    end
  end

  // Keep an entry open for one cycle after its tag write, so that a lookup which read the old
  // tags still finds the way held when it reaches the check stage
  for (genvar entry = 0; entry < M; entry++) begin : g_entry
    logic payload_clock;
    logic filled;
    logic [TAG_BITS-1:0] stored_tag;
    logic [SET_BITS-1:0] stored_set;
    logic [WAY_BITS-1:0] stored_way;
    logic [SB_INDEX_BITS-1:0] stored_buffer_index;
    logic [BEAT_BITS-1:0] stored_beat;
    logic [BYTE_ENABLES-1:0] stored_byte_enable;

    assign filled = fill_pop && head_entry == MISS_INDEX_BITS'(entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[entry] <= ENTRY_FREE;
        store_pending[entry] <= 1'b0;
        dirty[entry] <= 1'b0;
        beats_done[entry] <= '0;
      end else begin
        if (allocate[entry]) begin
          state[entry] <= ENTRY_ALLOCATED;
        end else if (evict_start && evict_start_index == MISS_INDEX_BITS'(entry)) begin
          state[entry] <= ENTRY_EVICTING;
        end else if (evict_finish && evict_index == MISS_INDEX_BITS'(entry)) begin
          state[entry] <= ENTRY_SENDING;
        end else if (send_load && send_index == MISS_INDEX_BITS'(entry)) begin
          state[entry] <= ENTRY_FILLING;
        end else if (filled && fill_last) begin
          state[entry] <= ENTRY_CLOSING;
        end else if (state[entry] == ENTRY_CLOSING) begin
          state[entry] <= ENTRY_FREE;
        end

        if (allocate[entry]) begin
          store_pending[entry] <= alloc_store;
          dirty[entry] <= alloc_store;
          beats_done[entry] <= '0;
        end else if (filled) begin
          store_pending[entry] <= store_pending[entry] && !fill_merge;
          beats_done[entry] <= beats_done[entry] | (BEATS'(1) << head_beat);
        end
      end
    end

    l2_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      stored_tag <= alloc_tag;
      stored_set <= alloc_set;
      stored_way <= alloc_way;
      stored_buffer_index <= alloc_buffer_index;
      stored_beat <= alloc_beat;
      stored_byte_enable <= alloc_byte_enable;
    end

    assign open_tags[entry] = stored_tag;
    assign open_sets[entry] = stored_set;
    assign open_ways[entry] = stored_way;
    assign open_beats[entry] = beats_done[entry];
    assign buffer_index[entry] = stored_buffer_index;
    assign store_beat[entry] = stored_beat;
    assign byte_enable[entry] = stored_byte_enable;
  end

endmodule
