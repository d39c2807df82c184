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
  input  logic                                   issue_read_a,
  input  logic                                   issue_read_b,
  input  logic [MACRO_ADDRESS_BITS-1:0]          issue_address_a,
  input  logic [MACRO_ADDRESS_BITS-1:0]          issue_address_b,
  input  logic                                   evict_grant,
  input  read_kind_t                             evict_kind,
  input  logic [SET_BITS-1:0]                    evict_set,
  input  logic [BEAT_BITS-1:0]                   evict_read_beat,
  input  logic [WAY_BITS-1:0]                    evict_way,
  output logic                                   read_a,
  output logic                                   read_b,
  output logic [MACRO_ADDRESS_BITS-1:0]          read_address_a,
  output logic [MACRO_ADDRESS_BITS-1:0]          read_address_b,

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
  output logic                                   compare_lookup,
  output logic                                   compare_store,
  output logic [SET_BITS-1:0]                    compare_set,

  // check stage
  input  lookup_result_t                         result_a,
  input  lookup_result_t                         result_b,
  input  row_update_t                            update_a,
  input  row_update_t                            update_b,
  input  logic [MISS_ENTRIES-1:0]                miss_open,
  input  logic [MISS_ENTRIES-1:0][TAG_BITS-1:0]  miss_tags,
  input  logic [MISS_ENTRIES-1:0][SET_BITS-1:0]  miss_sets,
  input  logic [MISS_ENTRIES-1:0][WAY_BITS-1:0]  miss_ways,
  input  logic [MISS_ENTRIES-1:0][(1<<BEAT_BITS)-1:0] miss_beats,
  output logic [WAYS-1:0]                        filled_ways,
  input  logic [MISS_INDEX_BITS-1:0]             miss_free_index,
  input  logic [2:0]                             plru_bits,
  output logic                                   check_lookup,
  output logic                                   check_store,
  output logic [SET_BITS-1:0]                    check_set,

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
  output logic                                   response_write,

  // stores
  output logic                                   buffer_alloc,
  output logic                                   buffer_waiting,
  output beat_address_t                          buffer_address,
  output logic [WAY_BITS-1:0]                    buffer_way,
  output logic [DATA_BITS-1:0]                   buffer_data,
  output logic [ROW_BITS-1:0]                    buffer_image,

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
  logic read_valid;
  read_kind_t read_kind;
  slice_request_t read_request;
  logic [WAY_BITS-1:0] read_named_way;

  // compare stage
  logic compare_valid;
  read_kind_t compare_kind;
  logic compare_copy;
  slice_request_t compare_request;
  logic [WAY_BITS-1:0] compare_named_way;

  // check stage
  logic check_valid;
  read_kind_t check_kind;
  logic check_copy;
  slice_request_t check_request;
  logic [WAY_BITS-1:0] check_named_way;
  logic check_base_hit;
  logic [DATA_BITS-1:0] check_base_data;
  logic [WAYS-1:0] check_overlay_valid;
  logic [ROW_BITS-1:0] check_overlay_row;

  lookup_result_t result;
  logic [ROW_BITS-1:0] row_image;
  logic error;
  logic [WAY_BITS-1:0] bad_way;
  logic [WAYS-1:0] compare_held_ways;
  logic compare_line_open;
  logic [MISS_INDEX_BITS-1:0] compare_line_index;
  logic [MISS_INDEX_BITS-1:0] compare_set_index;
  logic [WAYS-1:0][MISS_INDEX_BITS-1:0] compare_way_index;
  logic [WAYS-1:0] check_held_ways;
  logic check_line_open;
  logic [MISS_INDEX_BITS-1:0] check_line_index;
  logic [MISS_INDEX_BITS-1:0] check_set_index;
  logic [WAYS-1:0][MISS_INDEX_BITS-1:0] check_way_index;
  logic [WAYS-1:0] candidates;
  logic [WAY_BITS-1:0] lru_way;
  logic [WAY_BITS-1:0] victim;
  logic [DATA_BITS-1:0] base;
  logic [DATA_BITS-1:0] merged;
  logic [PARITY_BITS-1:0] merged_parity;

  logic lookup;
  logic served;
  logic cancel;
  logic first_error;
  logic fatal;
  logic clean;
  logic proceed;
  logic repair_read;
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

  // Follow a write into the same row as the lookup. Each byte compares its own way number, because
  // a part-select with a variable base becomes a signed shift in netlists, which simulators misread.
  function automatic logic [ROW_BITS-1:0] follow(input logic [ROW_BITS-1:0] row, input row_update_t update,
                                                 input logic [SET_BITS-1:0] set, input logic [BEAT_BITS-1:0] beat);
    follow = row;
    for (int way = 0; way < WAYS; way++) begin
      if (update.valid && update.set == set && update.beat == beat && update.way == WAY_BITS'(way)) begin
        follow[PARITY_BITS*way +: PARITY_BITS] = update.parity;
      end
    end
  endfunction

  // Send a lookup or a victim read to the macros. The early evict grant selects the address, so
  // that the late lookup choice only drives the request itself.
  always_comb begin
    read_valid = issue_valid || evict_grant;
    read_kind = evict_grant ? evict_kind : READ_LOOKUP;
    read_request = issue_request;
    read_named_way = issue_request.repair_way;
    if (evict_grant) begin
      read_request.address.set = evict_set;
      read_request.address.beat = evict_read_beat;
      read_named_way = evict_way;
    end
    read_a = issue_read_a || evict_grant;
    read_b = issue_read_b || evict_grant;

    // An evict read never meets a lookup, so its address joins each copy's address by an OR
    read_address_a = issue_address_a | ({MACRO_ADDRESS_BITS{evict_grant}} & {evict_set, evict_read_beat});
    read_address_b = issue_address_b | ({MACRO_ADDRESS_BITS{evict_grant}} & {evict_set, evict_read_beat});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      check_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_kind <= read_kind;
    compare_copy <= issue_copy;
    compare_request <= read_request;
    compare_named_way <= read_named_way;

    check_kind <= compare_kind;
    check_copy <= compare_copy;
    check_request <= compare_request;
    check_named_way <= compare_named_way;
    check_base_hit <= base_hit;
    check_base_data <= base_data;
    check_overlay_valid <= overlay_valid;
    check_overlay_row <= overlay_row;
    check_held_ways <= compare_held_ways;
    check_line_open <= compare_line_open;
    check_line_index <= compare_line_index;
    check_set_index <= compare_set_index;
    check_way_index <= compare_way_index;
  end

  // Compare stage controls
  assign capture_a = compare_valid && (compare_kind != READ_LOOKUP || !compare_copy);
  assign capture_b = compare_valid && (compare_kind != READ_LOOKUP || compare_copy);
  assign compare_tag = compare_request.address.tag;
  assign named_way = compare_named_way;
  assign search_address = compare_request.address;
  assign compare_lookup = compare_valid && compare_kind == READ_LOOKUP;
  assign compare_store = compare_lookup && compare_request.write;
  assign compare_set = compare_request.address.set;
  assign check_lookup = check_valid && check_kind == READ_LOOKUP;
  assign check_store = check_lookup && check_request.write;
  assign check_set = check_request.address.set;

  // Check the parity of every valid way and of the four tags
  always_comb begin
    result = check_copy ? result_b : result_a;
    error = |result.tag_bad || |result.data_bad;

    bad_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (|result.tag_bad ? result.tag_bad[way] : result.data_bad[way]) begin
        bad_way = WAY_BITS'(way);
      end
    end

    // Bring the row up to date with the previous cycle's writes, which came after the read. The
    // store buffer and the repair queue take this cycle's writes themselves.
    row_image = follow(result.row, update_a, check_request.address.set, check_request.address.beat);
    row_image = follow(row_image, update_b, check_request.address.set, check_request.address.beat);
  end

  // Match the open misses one stage early. A miss allocated in between belongs to another set,
  // because two lookups of one set are never in flight together. No fill writes in the cycle of a
  // read, so the beats written by then are the ones that the read saw.
  always_comb begin
    compare_held_ways = '0;
    filled_ways = '0;
    compare_line_open = 1'b0;
    compare_line_index = '0;
    compare_set_index = '0;
    compare_way_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (miss_open[entry] && miss_sets[entry] == compare_request.address.set) begin
        compare_held_ways[miss_ways[entry]] = 1'b1;
        filled_ways[miss_ways[entry]] = miss_beats[entry][compare_request.address.beat];
        compare_way_index[miss_ways[entry]] = MISS_INDEX_BITS'(entry);
        compare_set_index = MISS_INDEX_BITS'(entry);
        if (miss_tags[entry] == compare_request.address.tag) begin
          compare_line_open = 1'b1;
          compare_line_index = MISS_INDEX_BITS'(entry);
        end
      end
    end
  end

  // Choose a free way first, else the pseudo-LRU way, but never a way held by an open miss
  always_comb begin
    candidates = ~check_held_ways;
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

  // Decide the outcome of a lookup. A load needs only good tags and a good beat in the way that
  // it hits. A store writes its whole parity row into both copies, so any error cancels it. A
  // cancelled first lookup replays from the other copy, and a cancelled replay ends with an
  // error response. An answered load that found an error elsewhere goes back only to read the
  // other copy for the repair.
  always_comb begin
    lookup = check_valid && check_kind == READ_LOOKUP;
    served = lookup && !check_request.answered;
    cancel = check_request.write ? error : |result.tag_bad || (result.hit && result.data_bad[result.hit_way]);
    first_error = served && cancel && !check_request.replay;
    fatal = served && cancel && check_request.replay;
    clean = lookup && !error;
    proceed = served && !cancel;
    open_line = proceed && check_line_open;
    hit = proceed && !open_line && result.hit;
    held = hit && check_held_ways[result.hit_way];
    hit_done = hit && !held;
    repair_read = hit_done && error && !check_request.replay;
    miss = proceed && !open_line && !result.hit;
    no_entry = miss && &miss_open;
    no_victim = miss && !no_entry && !(|candidates);
    allocate = miss && !no_entry && |candidates;
  end

  // Send back what must replay or wait
  always_comb begin
    return_valid = first_error || repair_read || open_line || held || no_entry || no_victim
                   || (allocate && !check_request.write);
    return_request = check_request;
    return_request.replay = first_error || repair_read;
    return_request.answered = repair_read;
    if (first_error || repair_read) begin
      return_request.repair_tag = |result.tag_bad;
      return_request.repair_way = bad_way;
    end
    return_wait_miss = open_line || held || no_victim || allocate;
    return_wait_index = open_line ? check_line_index : held ? check_way_index[result.hit_way] : no_victim ? check_set_index : miss_free_index;
    return_wait_free = no_entry;
  end

  // Merge a store into the youngest buffered beat, else into its own lookup
  always_comb begin
    base = check_base_hit ? check_base_data : result.data;
    for (int lane = 0; lane < BYTE_ENABLES; lane++) begin
      merged[8*lane +: 8] = check_request.byte_enable[lane] ? check_request.write_data[8*lane +: 8] : base[8*lane +: 8];
    end
    merged_parity = beat_parity(merged);

    for (int way = 0; way < WAYS; way++) begin
      if (WAY_BITS'(way) == result.hit_way) begin
        buffer_image[PARITY_BITS*way +: PARITY_BITS] = merged_parity;
      end else if (check_overlay_valid[way]) begin
        buffer_image[PARITY_BITS*way +: PARITY_BITS] = check_overlay_row[PARITY_BITS*way +: PARITY_BITS];
      end else begin
        buffer_image[PARITY_BITS*way +: PARITY_BITS] = row_image[PARITY_BITS*way +: PARITY_BITS];
      end
    end

    buffer_alloc = check_request.write && (hit_done || allocate);
    buffer_waiting = allocate;
    buffer_address = check_request.address;
    buffer_way = hit_done ? result.hit_way : victim;
    buffer_data = hit_done ? merged : check_request.write_data;
  end

  // Answer loads, stores and fatal errors
  assign response_push = fatal || hit_done || (allocate && check_request.write);
  assign response_data = check_request.write ? '0 : result.data;
  assign response_id = check_request.id;
  assign response_port = check_request.port;
  assign response_error = fatal;
  assign response_write = check_request.write;

  // Allocate a miss and mark the way used
  assign miss_alloc = allocate;
  assign miss_address = check_request.address;
  assign miss_way = victim;
  assign miss_store = check_request.write;
  assign miss_byte_enable = check_request.byte_enable;
  assign plru_set = check_request.address.set;
  assign plru_update = hit_done || allocate;
  assign plru_way = hit_done ? result.hit_way : victim;

  // Queue the repair of the first copy from a clean replay or repair read, unless the store itself
  // rewrites that beat
  always_comb begin
    repair_enqueue = clean && check_request.replay
                     && !(hit_done && check_request.write && !check_request.repair_tag && check_request.repair_way == result.hit_way);
    repair_copy = !check_copy;
    repair_tag = check_request.repair_tag;
    repair_address.tag = result.named_tag[TAG_BITS-1:0];
    repair_address.set = check_request.address.set;
    repair_address.beat = check_request.address.beat;
    repair_way = check_request.repair_way;
    repair_data = result.named_data;
    if (check_request.repair_tag) begin
      repair_data = DATA_BITS'(result.named_tag);
    end
    repair_row = row_image;
  end

  // Take the victim's tag and beats from whichever copy has good parity, without a report
  always_comb begin
    evict_tag_read = check_valid && check_kind == READ_EVICT_TAG;
    evict_data_read = check_valid && check_kind == READ_EVICT_DATA;
    if (evict_tag_read) begin
      bad_a = result_a.tag_bad[check_named_way];
      bad_b = result_b.tag_bad[check_named_way];
    end else begin
      bad_a = result_a.data_bad[check_named_way];
      bad_b = result_b.data_bad[check_named_way];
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
    next_err_valid = served && error;
    next_err_copy = check_copy;
    next_err_tag = served && |result.tag_bad;
    next_err_fatal = fatal;
    next_err_way = bad_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_tag <= 1'b0;
    end else begin
      err_valid <= next_err_valid;
      err_tag <= next_err_tag;
    end
  end

  always_ff @(posedge clk) begin
    err_copy <= next_err_copy;
    err_fatal <= next_err_fatal;
    err_set <= check_request.address.set;
    err_way <= next_err_way;
    err_beat <= check_request.address.beat;
  end

endmodule
