// Repair queue
module l2_repair_queue
  import l2_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // repair found by a clean replay
  input  logic                                   enqueue_valid,
  input  logic                                   enqueue_copy,
  input  logic                                   enqueue_tag,
  input  beat_address_t                          enqueue_address,
  input  logic [WAY_BITS-1:0]                    enqueue_way,
  input  logic [DATA_BITS-1:0]                   enqueue_data,
  input  logic [ROW_BITS-1:0]                    enqueue_row,

  // store buffer view
  input  logic [SB_ENTRIES-1:0]                  buffer_active,
  input  beat_address_t [SB_ENTRIES-1:0]         buffer_addresses,
  input  logic [SB_ENTRIES-1:0][WAY_BITS-1:0]    buffer_ways,

  // newer writes that cover a repair
  input  logic                                   arriving_store,
  input  beat_address_t                          arriving_address,
  input  logic                                   store_allocated,
  input  logic [SET_BITS-1:0]                    store_set,
  input  logic [BEAT_BITS-1:0]                   store_beat,
  input  logic [WAY_BITS-1:0]                    store_way,
  input  row_write_t                             written_a,
  input  row_write_t                             written_b,

  // repair writes, the oldest ready one offered to its copy
  output logic                                   repair_valid_a,
  output logic                                   repair_valid_b,
  output write_entry_t                           repair,
  input  logic                                   take_a,
  input  logic                                   take_b,
  output logic [REPAIR_ENTRIES-1:0]              dropped
);

  localparam int N = REPAIR_ENTRIES;

  logic [N-1:0] valid;
  logic [N-1:0] copy;
  logic [N-1:0] tag_kind;
  logic [N-1:0] loaded;
  logic [N-1:0] row_busy;
  logic [N-1:0][N-1:0] older;
  beat_address_t [N-1:0] address;
  logic [N-1:0][WAY_BITS-1:0] way;
  logic [N-1:0][DATA_BITS-1:0] data;
  logic [N-1:0][ROW_BITS-1:0] row;

  logic [REPAIR_INDEX_BITS-1:0] free_index;
  logic covered;
  logic duplicate;
  logic accept;
  logic [N-1:0] allocate;
  logic [N-1:0] killed;
  logic [N-1:0] done;
  logic [N-1:0] ready;
  logic [N-1:0] candidate;
  logic candidate_copy;

  typedef struct packed {
    logic                 data;
    logic                 tag;
    logic [SET_BITS-1:0]  set;
    logic [BEAT_BITS-1:0] beat;
    logic [WAY_BITS-1:0]  way;
  } rewrite_t;

  rewrite_t [1:0] rewrite;
  logic allocated_store;
  logic [SET_BITS-1:0] allocated_set;
  logic [BEAT_BITS-1:0] allocated_beat;
  logic [WAY_BITS-1:0] allocated_way;

  // Take a store's allocation a cycle late, off the check stage's path. The store drains later
  // still, so it overwrites a repair written in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_store <= 1'b0;
    end else begin
      allocated_store <= store_allocated;
    end
  end

  always_ff @(posedge clk) begin
    allocated_set <= store_set;
    allocated_beat <= store_beat;
    allocated_way <= store_way;
  end

  // Note the drains and fills that rewrote a beat or a tag in the last cycle
  always_comb begin
    rewrite[0] = '{data: written_a.valid && written_a.source != WRITE_REPAIR && written_a.data,
                   tag: written_a.valid && written_a.source != WRITE_REPAIR && written_a.tag,
                   set: written_a.set, beat: written_a.beat, way: written_a.way};
    rewrite[1] = '{data: written_b.valid && written_b.source != WRITE_REPAIR && written_b.data,
                   tag: written_b.valid && written_b.source != WRITE_REPAIR && written_b.tag,
                   set: written_b.set, beat: written_b.beat, way: written_b.way};
  end

  // Drop a new repair that is covered, already queued or has no room. The writes seen here were
  // made in the previous cycle, after the replay read the good copy, so they cover it as well.
  // Later ones kill it once queued.
  always_comb begin
    free_index = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_index = REPAIR_INDEX_BITS'(entry);
      end
    end

    covered = 1'b0;
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      covered = covered || (buffer_active[entry] && buffer_ways[entry] == enqueue_way
                            && buffer_addresses[entry].set == enqueue_address.set
                            && (enqueue_tag || buffer_addresses[entry].beat == enqueue_address.beat));
    end

    for (int copy_index = 0; copy_index < 2; copy_index++) begin
      covered = covered || (rewrite[copy_index].set == enqueue_address.set && rewrite[copy_index].way == enqueue_way
                            && (enqueue_tag ? rewrite[copy_index].tag
                                            : rewrite[copy_index].data && rewrite[copy_index].beat == enqueue_address.beat));
    end

    duplicate = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      duplicate = duplicate || (valid[entry] && copy[entry] == enqueue_copy && tag_kind[entry] == enqueue_tag
                                && way[entry] == enqueue_way && address[entry].set == enqueue_address.set
                                && (enqueue_tag || address[entry].beat == enqueue_address.beat));
    end

    accept = enqueue_valid && !covered && !duplicate && !(&valid);
  end

  // Decode the kills, the finished repairs and the allocation
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      allocate[entry] = accept && free_index == REPAIR_INDEX_BITS'(entry);
      killed[entry] = 1'b0;
      for (int copy_index = 0; copy_index < 2; copy_index++) begin
        killed[entry] = killed[entry] || (rewrite[copy_index].set == address[entry].set && rewrite[copy_index].way == way[entry]
                                          && (tag_kind[entry] ? rewrite[copy_index].tag
                                                              : rewrite[copy_index].data && rewrite[copy_index].beat == address[entry].beat));
      end
      killed[entry] = valid[entry] && (killed[entry]
                        || (!tag_kind[entry] && arriving_store && arriving_address == address[entry])
                        || (!tag_kind[entry] && allocated_store && allocated_set == address[entry].set
                            && allocated_beat == address[entry].beat && allocated_way == way[entry]));
      done[entry] = (copy[entry] ? written_b.valid && written_b.source == WRITE_REPAIR && written_b.index == WRITE_INDEX_BITS'(entry)
                                 : written_a.valid && written_a.source == WRITE_REPAIR && written_a.index == WRITE_INDEX_BITS'(entry));
    end
  end

  // Wait with a data repair while a store of the same row is in the store buffer, and with a tag
  // repair while a store of that way is, since either copy may have taken the store already. A
  // repair killed as it is loaded still writes, which is harmless. A drain or fill that covers it
  // keeps it waiting here, and a newer store drains after it through the same write register.
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      ready[entry] = valid[entry] && !loaded[entry] && !row_busy[entry];
    end

    candidate_copy = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      logic older_ready;
      older_ready = 1'b0;
      for (int other = 0; other < N; other++) begin
        older_ready = older_ready || (ready[other] && older[other][entry]);
      end
      candidate[entry] = ready[entry] && !older_ready;
      candidate_copy = candidate_copy || (candidate[entry] && copy[entry]);
    end
  end

  // Offer one repair at a time, which is plenty for how rarely they occur
  assign repair_valid_a = |candidate && !candidate_copy;
  assign repair_valid_b = |candidate && candidate_copy;

  // Name the repairs dropped this cycle, so that a write register holding one can drop it
  assign dropped = killed;

  // Build the write with an AND-OR select, taking a tag repair's word from the low data bits
  always_comb begin
    repair = '0;
    for (int entry = 0; entry < N; entry++) begin
      write_entry_t repair_entry;
      repair_entry.source = WRITE_REPAIR;
      repair_entry.index = WRITE_INDEX_BITS'(entry);
      repair_entry.data = !tag_kind[entry];
      repair_entry.tag = tag_kind[entry];
      repair_entry.set = address[entry].set;
      repair_entry.beat = address[entry].beat;
      repair_entry.way = way[entry];
      repair_entry.beat_data = data[entry];
      repair_entry.row = row[entry];
      repair_entry.tag_word = data[entry][TAG_WORD_BITS-1:0];
      repair = repair | (repair_entry & {$bits(write_entry_t){candidate[entry]}});
    end
  end

  // Entry state
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic payload_clock;
    logic row_clock;
    logic [WAYS-1:0] row_hit_a;
    logic [WAYS-1:0] row_hit_b;
    logic next_row_busy;
    beat_address_t stored_address;
    logic [WAY_BITS-1:0] stored_way;
    logic [DATA_BITS-1:0] stored_data;
    logic [ROW_BITS-1:0] stored_row;

    // Follow every data write into the same row
    always_comb begin
      for (int byte_way = 0; byte_way < WAYS; byte_way++) begin
        row_hit_a[byte_way] = written_a.valid && written_a.data && written_a.way == WAY_BITS'(byte_way)
                              && written_a.set == stored_address.set && written_a.beat == stored_address.beat;
        row_hit_b[byte_way] = written_b.valid && written_b.data && written_b.way == WAY_BITS'(byte_way)
                              && written_b.set == stored_address.set && written_b.beat == stored_address.beat;
      end

      next_row_busy = 1'b0;
      for (int other = 0; other < SB_ENTRIES; other++) begin
        next_row_busy = next_row_busy || (buffer_active[other] && buffer_addresses[other].set == stored_address.set
                                          && (tag_kind[entry] ? buffer_ways[other] == stored_way
                                                              : buffer_addresses[other].beat == stored_address.beat));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        copy[entry] <= 1'b0;
        tag_kind[entry] <= 1'b0;
        loaded[entry] <= 1'b0;
        row_busy[entry] <= 1'b1;
        older[entry] <= '0;
      end else begin
        valid[entry] <= allocate[entry] || (valid[entry] && !killed[entry] && !done[entry]);
        if (allocate[entry]) begin
          copy[entry] <= enqueue_copy;
          tag_kind[entry] <= enqueue_tag;
        end
        loaded[entry] <= !allocate[entry] && valid[entry] && !killed[entry] && !done[entry]
                         && (loaded[entry] || ((take_a || take_b) && candidate[entry]));
        row_busy[entry] <= allocate[entry] || next_row_busy;

        // Write each age bit as one expression, because an if chain on the one-hot allocate bits
        // becomes a select with an x default in synthesis
        for (int other = 0; other < N; other++) begin
          older[entry][other] <= !allocate[entry] && (allocate[other] ? valid[entry] : older[entry][other]);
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
      stored_address <= enqueue_address;
      stored_way <= enqueue_way;
      stored_data <= enqueue_data;
    end

    l2_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (allocate[entry] || (|row_hit_a) || (|row_hit_b)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int byte_way = 0; byte_way < WAYS; byte_way++) begin
        if (allocate[entry]) begin
          stored_row[PARITY_BITS*byte_way +: PARITY_BITS] <= enqueue_row[PARITY_BITS*byte_way +: PARITY_BITS];
        end else if (row_hit_b[byte_way]) begin
          stored_row[PARITY_BITS*byte_way +: PARITY_BITS] <= written_b.parity;
        end else if (row_hit_a[byte_way]) begin
          stored_row[PARITY_BITS*byte_way +: PARITY_BITS] <= written_a.parity;
        end
      end
    end

    assign address[entry] = stored_address;
    assign way[entry] = stored_way;
    assign data[entry] = stored_data;
    assign row[entry] = stored_row;
  end

endmodule
