// Store buffer
module l2_store_buffer
  import l2_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // allocation from the check stage
  input  logic                                   alloc_valid,
  input  logic                                   alloc_waiting,
  input  beat_address_t                          alloc_address,
  input  logic [WAY_BITS-1:0]                    alloc_way,
  input  logic [DATA_BITS-1:0]                   alloc_data,
  input  logic [ROW_BITS-1:0]                    alloc_image,
  output logic [SB_INDEX_BITS-1:0]               alloc_index,
  output logic [$clog2(SB_ENTRIES+1)-1:0]        free_count,

  // searches for a lookup in the compare stage
  input  beat_address_t                          search_address,
  output logic                                   base_hit,
  output logic [DATA_BITS-1:0]                   base_data,
  output logic [WAYS-1:0]                        overlay_valid,
  output logic [ROW_BITS-1:0]                    overlay_row,

  // drains
  output logic                                   drain_valid_a,
  output write_entry_t                           drain_a,
  input  logic                                   take_a,
  output logic                                   drain_valid_b,
  output write_entry_t                           drain_b,
  input  logic                                   take_b,
  input  logic                                   drained_a,
  input  logic [SB_INDEX_BITS-1:0]               drained_index_a,
  input  logic                                   drained_b,
  input  logic [SB_INDEX_BITS-1:0]               drained_index_b,
  input  row_update_t                            fill_update,

  // store misses merged into their fill
  input  logic [SB_INDEX_BITS-1:0]               read_index,
  output logic [DATA_BITS-1:0]                   read_data,
  input  logic                                   release_valid,
  input  logic [SB_INDEX_BITS-1:0]               release_index,

  // entry view
  output logic [SB_ENTRIES-1:0]                  active,
  output beat_address_t [SB_ENTRIES-1:0]         addresses,
  output logic [SB_ENTRIES-1:0][WAY_BITS-1:0]    ways
);

  localparam int N = SB_ENTRIES;
  localparam int COUNT_BITS = $clog2(SB_ENTRIES + 1);

  logic [N-1:0] valid;
  logic [N-1:0] waiting;
  logic [N-1:0] pending_a;
  logic [N-1:0] pending_b;
  logic [N-1:0] loaded_a;
  logic [N-1:0] loaded_b;
  logic [N-1:0][N-1:0] older;
  logic [N-1:0][DATA_BITS-1:0] data;
  logic [N-1:0][ROW_BITS-1:0] image;
  logic [N-1:0] tag_parity;

  logic [N-1:0] allocate;
  logic [N-1:0] fill_hit;
  logic [N-1:0] done_a;
  logic [N-1:0] done_b;
  logic [N-1:0] candidate_a;
  logic [N-1:0] candidate_b;
  logic [N-1:0] base_match;
  logic [N-1:0] base_youngest;

  assign active = valid & ~waiting;

  // Allocate the lowest free entry
  always_comb begin
    alloc_index = '0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        alloc_index = SB_INDEX_BITS'(entry);
      end
    end

    free_count = COUNT_BITS'(N);
    for (int entry = 0; entry < N; entry++) begin
      free_count = free_count - COUNT_BITS'(valid[entry]);
    end
  end

  // Decode the writes that finish a drain or refresh an image
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      allocate[entry] = alloc_valid && alloc_index == SB_INDEX_BITS'(entry);
      done_a[entry] = drained_a && drained_index_a == SB_INDEX_BITS'(entry);
      done_b[entry] = drained_b && drained_index_b == SB_INDEX_BITS'(entry);
      fill_hit[entry] = fill_update.valid && (pending_a[entry] || pending_b[entry])
                        && addresses[entry].set == fill_update.set && addresses[entry].beat == fill_update.beat;
    end
  end

  // Drain each copy in age order
  always_comb begin
    candidate_a = '0;
    candidate_b = '0;
    for (int entry = 0; entry < N; entry++) begin
      logic older_a;
      logic older_b;
      older_a = 1'b0;
      older_b = 1'b0;
      for (int other = 0; other < N; other++) begin
        older_a = older_a || (pending_a[other] && !loaded_a[other] && older[other][entry]);
        older_b = older_b || (pending_b[other] && !loaded_b[other] && older[other][entry]);
      end
      candidate_a[entry] = pending_a[entry] && !loaded_a[entry] && !older_a;
      candidate_b[entry] = pending_b[entry] && !loaded_b[entry] && !older_b;
    end
  end

  assign drain_valid_a = |candidate_a;
  assign drain_valid_b = |candidate_b;

  // Select the oldest entry with an AND-OR, and keep the tag parity with the entry, to keep
  // this path into the write registers short. A drain always writes the tag entry, valid and dirty.
  always_comb begin
    drain_a = '0;
    drain_b = '0;
    for (int entry = 0; entry < N; entry++) begin
      write_entry_t image_entry;
      image_entry.source = WRITE_DRAIN;
      image_entry.index = WRITE_INDEX_BITS'(entry);
      image_entry.data = 1'b1;
      image_entry.tag = 1'b1;
      image_entry.set = addresses[entry].set;
      image_entry.beat = addresses[entry].beat;
      image_entry.way = ways[entry];
      image_entry.beat_data = data[entry];
      image_entry.row = image[entry];
      image_entry.tag_word = {tag_parity[entry], 2'b11, addresses[entry].tag};
      drain_a = drain_a | (image_entry & {$bits(write_entry_t){candidate_a[entry]}});
      drain_b = drain_b | (image_entry & {$bits(write_entry_t){candidate_b[entry]}});
    end
  end

  // Find the youngest entry of the looked-up beat
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      base_match[entry] = active[entry] && addresses[entry] == search_address;
    end
    for (int entry = 0; entry < N; entry++) begin
      logic younger;
      younger = 1'b0;
      for (int other = 0; other < N; other++) begin
        younger = younger || (base_match[other] && older[entry][other]);
      end
      base_youngest[entry] = base_match[entry] && !younger;
    end

    base_hit = |base_match;
    base_data = '0;
    for (int entry = 0; entry < N; entry++) begin
      base_data = base_data | (data[entry] & {DATA_BITS{base_youngest[entry]}});
    end
  end

  // Find the youngest entry of each way in the looked-up row
  always_comb begin
    overlay_valid = '0;
    overlay_row = '0;
    for (int way = 0; way < WAYS; way++) begin
      logic [N-1:0] row_match;
      for (int entry = 0; entry < N; entry++) begin
        row_match[entry] = active[entry] && ways[entry] == WAY_BITS'(way)
                           && addresses[entry].set == search_address.set
                           && addresses[entry].beat == search_address.beat;
      end
      overlay_valid[way] = |row_match;
      for (int entry = 0; entry < N; entry++) begin
        logic younger;
        younger = 1'b0;
        for (int other = 0; other < N; other++) begin
          younger = younger || (row_match[other] && older[entry][other]);
        end
        if (row_match[entry] && !younger) begin
          overlay_row[PARITY_BITS*way +: PARITY_BITS] = image[entry][PARITY_BITS*way +: PARITY_BITS];
        end
      end
    end
  end

  // A store is allocated only into a free entry
  a_alloc_room: assert property (@(posedge clk) disable iff (!rst_n) alloc_valid |-> !(&valid));

  // Read a waiting store for its fill with an AND-OR, which suits any number of entries
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < N; entry++) begin
      read_data = read_data | (data[entry] & {DATA_BITS{read_index == SB_INDEX_BITS'(entry)}});
    end
  end

  // Entry state
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic next_pending_a;
    logic next_pending_b;
    logic next_waiting;
    logic released;
    logic payload_clock;
    logic image_clock;
    beat_address_t stored_address;
    logic [WAY_BITS-1:0] stored_way;
    logic [DATA_BITS-1:0] stored_data;
    logic [ROW_BITS-1:0] stored_image;
    logic stored_tag_parity;

    assign released = release_valid && release_index == SB_INDEX_BITS'(entry);
    assign next_pending_a = allocate[entry] ? !alloc_waiting : pending_a[entry] && !done_a[entry];
    assign next_pending_b = allocate[entry] ? !alloc_waiting : pending_b[entry] && !done_b[entry];
    assign next_waiting = allocate[entry] ? alloc_waiting : waiting[entry] && !released;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
        pending_a[entry] <= 1'b0;
        pending_b[entry] <= 1'b0;
        loaded_a[entry] <= 1'b0;
        loaded_b[entry] <= 1'b0;
        older[entry] <= '0;
      end else begin
        valid[entry] <= next_waiting || next_pending_a || next_pending_b;
        waiting[entry] <= next_waiting;
        pending_a[entry] <= next_pending_a;
        pending_b[entry] <= next_pending_b;
        loaded_a[entry] <= (loaded_a[entry] || (take_a && candidate_a[entry])) && !done_a[entry] && !allocate[entry];
        loaded_b[entry] <= (loaded_b[entry] || (take_b && candidate_b[entry])) && !done_b[entry] && !allocate[entry];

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
      stored_address <= alloc_address;
      stored_way <= alloc_way;
      stored_data <= alloc_data;
      stored_tag_parity <= ^alloc_address.tag;
    end

    // Refresh the image on every fill write into its row
    l2_clock_gate u_image_gate (
      .clk         (clk),
      .enable      (allocate[entry] || fill_hit[entry]),
      .test_enable (scan_en),
      .gated_clk   (image_clock)
    );

    always_ff @(posedge image_clock) begin
      for (int way = 0; way < WAYS; way++) begin
        if (allocate[entry]) begin
          stored_image[PARITY_BITS*way +: PARITY_BITS] <= alloc_image[PARITY_BITS*way +: PARITY_BITS];
        end else if (fill_update.way == WAY_BITS'(way)) begin
          stored_image[PARITY_BITS*way +: PARITY_BITS] <= fill_update.parity;
        end
      end
    end

    assign addresses[entry] = stored_address;
    assign ways[entry] = stored_way;
    assign data[entry] = stored_data;
    assign image[entry] = stored_image;
    assign tag_parity[entry] = stored_tag_parity;
  end

endmodule
