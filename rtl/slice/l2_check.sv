// Lookup pipeline and check stage
module l2_check
  import l2_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // issue stage
  input  logic                                   issue_valid,
  input  slice_request_t                         issue_request,
  input  logic                                   issue_copy,
  input  logic                                   evict_grant,
  input  read_kind_t                             evict_kind,
  input  logic [SET_BITS-1:0]                    evict_set,
  input  logic [BEAT_BITS-1:0]                   evict_read_beat,
  input  logic [WAY_BITS-1:0]                    evict_way,
  output logic                                   read_a,
  output logic                                   read_b,
  output logic [SET_BITS-1:0]                    read_set,
  output logic [BEAT_BITS-1:0]                   read_beat,

  // compare stage
  output logic                                   capture_a,
  output logic                                   capture_b,
  output logic [TAG_BITS-1:0]                    compare_tag,
  output logic [WAY_BITS-1:0]                    named_way,
  output beat_address_t                          search_address,
  input  logic                                   base_hit,
  input  logic [DATA_BITS-1:0]                   base_data,
  input  logic [WAYS-1:0]                        overlay_valid,
  input  logic [ROW_BITS-1:0]                    overlay_row,
  output logic                                   stage_r_lookup,
  output logic                                   stage_r_store,
  output logic [SET_BITS-1:0]                    stage_r_set,

  // check stage
  input  lookup_result_t                         result_a,
  input  lookup_result_t                         result_b,
  input  row_update_t                            update_a,
  input  row_update_t                            update_b,
  input  logic [MISS_ENTRIES-1:0]                miss_open,
  input  logic [MISS_ENTRIES-1:0][TAG_BITS-1:0]  miss_tags,
  input  logic [MISS_ENTRIES-1:0][SET_BITS-1:0]  miss_sets,
  input  logic [MISS_ENTRIES-1:0][WAY_BITS-1:0]  miss_ways,
  input  logic [MISS_INDEX_BITS-1:0]             miss_free_index,
  input  logic [2:0]                             plru_bits,
  output logic                                   stage_c_lookup,
  output logic                                   stage_c_store,
  output logic [SET_BITS-1:0]                    stage_c_set,

  // requests that must wait or replay
  output logic                                   return_valid,
  output slice_request_t                         return_request,
  output logic                                   return_wait_miss,
  output logic [MISS_INDEX_BITS-1:0]             return_wait_index,
  output logic                                   return_wait_free,

  // responses
  output logic                                   response_push,
  output logic [DATA_BITS-1:0]                   response_data,
  output logic [ID_BITS-1:0]                     response_id,
  output logic [PORT_BITS-1:0]                   response_port,
  output logic                                   response_error,

  // stores
  output logic                                   buffer_alloc,
  output logic                                   buffer_waiting,
  output beat_address_t                          buffer_address,
  output logic [WAY_BITS-1:0]                    buffer_way,
  output logic [DATA_BITS-1:0]                   buffer_data,
  output logic [ROW_BITS-1:0]                    buffer_image,
  output logic                                   buffer_write_tag,

  // misses
  output logic                                   miss_alloc,
  output beat_address_t                          miss_address,
  output logic [WAY_BITS-1:0]                    miss_way,
  output logic                                   miss_store,
  output logic [BYTE_ENABLES-1:0]                miss_byte_enable,
  output logic [SET_BITS-1:0]                    plru_set,
  output logic                                   plru_update,
  output logic [WAY_BITS-1:0]                    plru_way,

  // repairs
  output logic                                   repair_enqueue,
  output logic                                   repair_copy,
  output logic                                   repair_tag,
  output beat_address_t                          repair_address,
  output logic [WAY_BITS-1:0]                    repair_way,
  output logic [DATA_BITS-1:0]                   repair_data,
  output logic [ROW_BITS-1:0]                    repair_row,

  // victim readout
  output logic                                   tag_result_valid,
  output logic                                   tag_result_dirty,
  output logic [TAG_BITS-1:0]                    tag_result_tag,
  output logic                                   data_result_valid,
  output logic [DATA_BITS-1:0]                   data_result,

  // error report
  output logic                                   err_valid,
  output logic                                   err_copy,
  output logic                                   err_tag,
  output logic                                   err_fatal,
  output logic [SET_BITS-1:0]                    err_set,
  output logic [WAY_BITS-1:0]                    err_way,
  output logic [BEAT_BITS-1:0]                   err_beat
);

  // issue stage
  logic i_valid;
  read_kind_t i_kind;
  slice_request_t i_request;
  logic [WAY_BITS-1:0] i_named_way;

  // compare stage
  logic r_valid;
  read_kind_t r_kind;
  logic r_copy;
  slice_request_t r_request;
  logic [WAY_BITS-1:0] r_named_way;
  row_update_t previous_update_a;
  row_update_t previous_update_b;

  // check stage
  logic c_valid;
  read_kind_t c_kind;
  logic c_copy;
  slice_request_t c_request;
  logic [WAY_BITS-1:0] c_named_way;
  logic c_base_hit;
  logic [DATA_BITS-1:0] c_base_data;
  logic [WAYS-1:0] c_overlay_valid;
  logic [ROW_BITS-1:0] c_overlay_row;

  lookup_result_t result;
  logic [ROW_BITS-1:0] row_image;
  logic [WAYS-1:0] data_bad;
  logic [WAYS-1:0] good;
  logic [WAYS-1:0] other_good;
  logic [ROW_BITS-1:0] mixed_row;
  logic error;
  logic [WAY_BITS-1:0] bad_way;
  logic [MISS_ENTRIES-1:0] line_open;
  logic [MISS_ENTRIES-1:0] set_open;
  logic [MISS_ENTRIES-1:0] way_held;
  logic [WAYS-1:0] held_ways;
  logic [WAYS-1:0] candidates;
  logic [WAY_BITS-1:0] lru_way;
  logic [WAY_BITS-1:0] victim;
  logic [MISS_INDEX_BITS-1:0] line_index;
  logic [MISS_INDEX_BITS-1:0] held_index;
  logic [MISS_INDEX_BITS-1:0] set_index;
  logic [DATA_BITS-1:0] base;
  logic [DATA_BITS-1:0] merged;
  logic [PARITY_BITS-1:0] merged_parity;

  logic lookup;
  logic hit_bad;
  logic base_needed;
  logic others_bad;
  logic affected;
  logic tags_lost;
  logic first_error;
  logic fatal;
  logic proceed;
  logic open_line;
  logic hit;
  logic held;
  logic hit_done;
  logic miss;
  logic no_entry;
  logic no_victim;
  logic allocate;
  logic evict_tag_read;
  logic evict_data_read;
  logic bad_a;
  logic bad_b;

  logic next_err_valid;
  logic next_err_copy;
  logic next_err_tag;
  logic next_err_fatal;
  logic [WAY_BITS-1:0] next_err_way;

  // Follow a write into the same row as the lookup
  function automatic logic [ROW_BITS-1:0] follow(input logic [ROW_BITS-1:0] row, input row_update_t update,
                                                 input logic [SET_BITS-1:0] set, input logic [BEAT_BITS-1:0] beat);
    follow = row;
    if (update.valid && update.set == set && update.beat == beat) begin
      follow[PARITY_BITS*update.way +: PARITY_BITS] = update.parity;
    end
  endfunction

  // Send a lookup or a victim read to the macros
  always_comb begin
    i_valid = issue_valid || evict_grant;
    i_kind = issue_valid ? READ_LOOKUP : evict_kind;
    i_request = issue_request;
    i_named_way = issue_request.repair_way;
    if (!issue_valid) begin
      i_request.address.set = evict_set;
      i_request.address.beat = evict_read_beat;
      i_named_way = evict_way;
    end
    read_a = (issue_valid && !issue_copy) || evict_grant;
    read_b = (issue_valid && issue_copy) || evict_grant;
    read_set = i_request.address.set;
    read_beat = i_request.address.beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      r_valid <= i_valid;
      c_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_kind <= i_kind;
    r_copy <= issue_copy;
    r_request <= i_request;
    r_named_way <= i_named_way;
    previous_update_a <= update_a;
    previous_update_b <= update_b;

    c_kind <= r_kind;
    c_copy <= r_copy;
    c_request <= r_request;
    c_named_way <= r_named_way;
    c_base_hit <= base_hit;
    c_base_data <= base_data;
    c_overlay_valid <= overlay_valid;
    c_overlay_row <= overlay_row;
  end

  // Compare stage controls
  assign capture_a = r_valid && (r_kind != READ_LOOKUP || !r_copy);
  assign capture_b = r_valid && (r_kind != READ_LOOKUP || r_copy);
  assign compare_tag = r_request.address.tag;
  assign named_way = r_named_way;
  assign search_address = r_request.address;
  assign stage_r_lookup = r_valid && r_kind == READ_LOOKUP;
  assign stage_r_store = stage_r_lookup && r_request.write;
  assign stage_r_set = r_request.address.set;
  assign stage_c_lookup = c_valid && c_kind == READ_LOOKUP;
  assign stage_c_store = stage_c_lookup && c_request.write;
  assign stage_c_set = c_request.address.set;

  // Check the parity of every valid way and of the four tags
  always_comb begin
    result = c_copy ? result_b : result_a;
    data_bad = result.valid & result.mismatch;
    error = |result.tag_bad || |data_bad;
    good = ~result.tag_bad & ~data_bad;
    other_good = ~c_request.other_tag_bad & ~c_request.other_data_bad;

    bad_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (|result.tag_bad ? result.tag_bad[way] : data_bad[way]) begin
        bad_way = WAY_BITS'(way);
      end
    end

    // On a replay take a way's parity byte from the first copy where only that copy was consistent
    for (int way = 0; way < WAYS; way++) begin
      if (c_request.replay && !good[way] && other_good[way]) begin
        mixed_row[PARITY_BITS*way +: PARITY_BITS] = c_request.other_row[PARITY_BITS*way +: PARITY_BITS];
      end else begin
        mixed_row[PARITY_BITS*way +: PARITY_BITS] = result.row[PARITY_BITS*way +: PARITY_BITS];
      end
    end

    // Bring the row up to date with the writes of this and the previous cycle, which came after the read
    row_image = follow(mixed_row, previous_update_a, c_request.address.set, c_request.address.beat);
    row_image = follow(row_image, previous_update_b, c_request.address.set, c_request.address.beat);
    row_image = follow(row_image, update_a, c_request.address.set, c_request.address.beat);
    row_image = follow(row_image, update_b, c_request.address.set, c_request.address.beat);
  end

  // Match the open misses
  always_comb begin
    held_ways = '0;
    line_index = '0;
    held_index = '0;
    set_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      set_open[entry] = miss_open[entry] && miss_sets[entry] == c_request.address.set;
      line_open[entry] = set_open[entry] && miss_tags[entry] == c_request.address.tag;
      way_held[entry] = set_open[entry] && miss_ways[entry] == result.hit_way;
      if (set_open[entry]) begin
        held_ways[miss_ways[entry]] = 1'b1;
        set_index = MISS_INDEX_BITS'(entry);
      end
      if (line_open[entry]) begin
        line_index = MISS_INDEX_BITS'(entry);
      end
      if (way_held[entry]) begin
        held_index = MISS_INDEX_BITS'(entry);
      end
    end
  end

  // Choose a victim: a free way first, else the pseudo-LRU way, never one held by an open miss
  always_comb begin
    candidates = ~held_ways;
    lru_way = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};
    victim = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (candidates[way]) begin
        victim = WAY_BITS'(way);
      end
    end
    if (candidates[lru_way]) begin
      victim = lru_way;
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (candidates[way] && !result.valid[way]) begin
        victim = WAY_BITS'(way);
      end
    end
  end

  // Decide the outcome of a lookup. A first lookup goes on past errors that do not touch the
  // request and replays from the other copy otherwise. The replay goes on unless the other copy is
  // bad where the request needs it too, which is fatal; nothing is tried a third time.
  always_comb begin
    lookup = c_valid && c_kind == READ_LOOKUP;
    hit_bad = result.hit && result.mismatch[result.hit_way];
    base_needed = !c_request.write || (!(&c_request.byte_enable) && !c_base_hit);
    others_bad = |result.tag_bad || |(data_bad & ~(WAYS'(1) << result.hit_way));
    affected = result.hit ? (hit_bad && base_needed) || (c_request.write && others_bad) : |result.tag_bad;
    tags_lost = !result.hit && (c_request.other_hit || |(result.tag_bad & c_request.other_tag_bad));

    first_error = lookup && !c_request.replay && affected;
    fatal = lookup && c_request.replay && (tags_lost || (hit_bad && base_needed));
    proceed = lookup && !first_error && !fatal;
    open_line = proceed && |line_open;
    hit = proceed && !open_line && result.hit;
    held = hit && |way_held;
    hit_done = hit && !held;
    miss = proceed && !open_line && !result.hit;
    no_entry = miss && &miss_open;
    no_victim = miss && !no_entry && !(|candidates);
    allocate = miss && !no_entry && |candidates;
  end

  // Send back what must replay or wait
  always_comb begin
    return_valid = first_error || open_line || held || no_entry || no_victim || (allocate && !c_request.write);
    return_request = c_request;
    return_request.replay = first_error;
    if (first_error) begin
      return_request.repair_tag = |result.tag_bad;
      return_request.repair_way = bad_way;
      return_request.other_hit = result.hit;
      return_request.other_tag_bad = result.tag_bad;
      return_request.other_data_bad = data_bad;
      return_request.other_row = row_image;
    end
    return_wait_miss = open_line || held || no_victim || allocate;
    return_wait_index = open_line ? line_index : held ? held_index : no_victim ? set_index : miss_free_index;
    return_wait_free = no_entry;
  end

  // Merge a store into the youngest buffered beat, else into its own lookup
  always_comb begin
    base = c_base_hit ? c_base_data : result.data;
    for (int lane = 0; lane < BYTE_ENABLES; lane++) begin
      merged[8*lane +: 8] = c_request.byte_enable[lane] ? c_request.write_data[8*lane +: 8] : base[8*lane +: 8];
    end
    merged_parity = beat_parity(merged);

    for (int way = 0; way < WAYS; way++) begin
      if (WAY_BITS'(way) == result.hit_way) begin
        buffer_image[PARITY_BITS*way +: PARITY_BITS] = merged_parity;
      end else if (c_overlay_valid[way]) begin
        buffer_image[PARITY_BITS*way +: PARITY_BITS] = c_overlay_row[PARITY_BITS*way +: PARITY_BITS];
      end else begin
        buffer_image[PARITY_BITS*way +: PARITY_BITS] = row_image[PARITY_BITS*way +: PARITY_BITS];
      end
    end

    buffer_alloc = c_request.write && (hit_done || allocate);
    buffer_waiting = allocate;
    buffer_address = c_request.address;
    buffer_way = hit_done ? result.hit_way : victim;
    buffer_data = hit_done ? merged : c_request.write_data;
    buffer_write_tag = !result.dirty[result.hit_way];
  end

  // Answer loads, stores and fatal errors
  assign response_push = fatal || hit_done || (allocate && c_request.write);
  assign response_data = c_request.write ? '0 : result.data;
  assign response_id = c_request.id;
  assign response_port = c_request.port;
  assign response_error = fatal;

  // Allocate a miss and mark the way used
  assign miss_alloc = allocate;
  assign miss_address = c_request.address;
  assign miss_way = victim;
  assign miss_store = c_request.write;
  assign miss_byte_enable = c_request.byte_enable;
  assign plru_set = c_request.address.set;
  assign plru_update = hit_done || allocate;
  assign plru_way = hit_done ? result.hit_way : victim;

  // Queue the repair of the first copy from a replay that finds that way good, unless the store
  // itself rewrites that beat
  always_comb begin
    repair_enqueue = lookup && c_request.replay
                     && (c_request.repair_tag ? !result.tag_bad[c_request.repair_way] : good[c_request.repair_way])
                     && !(hit_done && c_request.write && !c_request.repair_tag && c_request.repair_way == result.hit_way);
    repair_copy = !c_copy;
    repair_tag = c_request.repair_tag;
    repair_address.tag = result.named_tag[TAG_BITS-1:0];
    repair_address.set = c_request.address.set;
    repair_address.beat = c_request.address.beat;
    repair_way = c_request.repair_way;
    repair_data = result.named_data;
    if (c_request.repair_tag) begin
      repair_data = DATA_BITS'(result.named_tag);
    end
    repair_row = row_image;
  end

  // Take the victim's tag and beats from whichever copy has good parity
  always_comb begin
    evict_tag_read = c_valid && c_kind == READ_EVICT_TAG;
    evict_data_read = c_valid && c_kind == READ_EVICT_DATA;
    if (evict_tag_read) begin
      bad_a = result_a.tag_bad[c_named_way];
      bad_b = result_b.tag_bad[c_named_way];
    end else begin
      bad_a = result_a.mismatch[c_named_way];
      bad_b = result_b.mismatch[c_named_way];
    end

    tag_result_valid = evict_tag_read;
    tag_result_tag = bad_a ? result_b.named_tag[TAG_BITS-1:0] : result_a.named_tag[TAG_BITS-1:0];
    tag_result_dirty = !(bad_a && bad_b)
                       && (bad_a ? result_b.named_tag[TAG_BITS] && result_b.named_tag[TAG_BITS+1]
                                 : result_a.named_tag[TAG_BITS] && result_a.named_tag[TAG_BITS+1]);
    data_result_valid = evict_data_read;
    data_result = bad_a ? result_b.named_data : result_a.named_data;
  end

  // Report one error a cycle
  always_comb begin
    next_err_valid = (lookup && error) || ((evict_tag_read || evict_data_read) && (bad_a || bad_b));
    next_err_copy = lookup ? c_copy : !bad_a;
    next_err_tag = lookup ? |result.tag_bad : evict_tag_read;
    next_err_fatal = lookup ? fatal : bad_a && bad_b;
    next_err_way = lookup ? bad_way : c_named_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= next_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    err_copy <= next_err_copy;
    err_tag <= next_err_tag;
    err_fatal <= next_err_fatal;
    err_set <= c_request.address.set;
    err_way <= next_err_way;
    err_beat <= c_request.address.beat;
  end

endmodule
