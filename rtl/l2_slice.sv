// Niter-L2 slice
module l2_slice
  import l2_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // request
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic                        req_write,
  input  logic [TAG_BITS-1:0]         req_tag,
  input  logic [SET_BITS-1:0]         req_set,
  input  logic [BEAT_BITS-1:0]        req_beat,
  input  logic [DATA_BITS-1:0]        req_wdata,
  input  logic [BYTE_ENABLES-1:0]     req_be,
  input  logic [ID_BITS-1:0]          req_id,
  input  logic [PORT_BITS-1:0]        req_port,

  // response
  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [DATA_BITS-1:0]        rsp_data,
  output logic [ID_BITS-1:0]          rsp_id,
  output logic [PORT_BITS-1:0]        rsp_port,
  output logic                        rsp_err,
  output logic                        rsp_write,

  // miss request
  output logic                        miss_valid,
  input  logic                        miss_ready,
  output logic [LINE_BITS-1:0]        miss_line,
  output logic [MISS_INDEX_BITS-1:0]  miss_entry,

  // fill
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic [MISS_INDEX_BITS-1:0]  fill_entry,
  input  logic [BEAT_BITS-1:0]        fill_beat,
  input  logic [DATA_BITS-1:0]        fill_data,

  // evict
  output logic                        evict_valid,
  input  logic                        evict_ready,
  output logic [LINE_BITS-1:0]        evict_line,
  output logic [BEAT_BITS-1:0]        evict_beat,
  output logic [DATA_BITS-1:0]        evict_data,

  // error report
  output logic                        err_valid,
  output logic                        err_copy,
  output logic                        err_tag,
  output logic                        err_fatal,
  output logic [SET_BITS-1:0]         err_set,
  output logic [WAY_BITS-1:0]         err_way,
  output logic [BEAT_BITS-1:0]        err_beat,

  // error injection
  input  logic                        cfg_inject_en,
  input  logic                        cfg_inject_copy,
  input  logic                        cfg_inject_tag,
  output logic                        cfg_inject_done,

  // scan
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  // reset walk
  logic walk_active;
  logic [SET_BITS-1:0] walk_set;

  // issue
  logic arrived_store;
  beat_address_t arrived_address;
  logic issue_valid;
  slice_request_t issue_request;
  logic issue_copy;
  logic fill_grant;
  logic evict_grant;
  logic read_a;
  logic read_b;
  logic issue_read_a;
  logic issue_read_b;
  logic [MACRO_ADDRESS_BITS-1:0] issue_address_a;
  logic [MACRO_ADDRESS_BITS-1:0] issue_address_b;
  logic [MACRO_ADDRESS_BITS-1:0] read_address_a;
  logic [MACRO_ADDRESS_BITS-1:0] read_address_b;

  // pipeline
  logic capture_a;
  logic capture_b;
  logic [TAG_BITS-1:0] compare_tag;
  logic [WAY_BITS-1:0] named_way;
  beat_address_t search_address;
  logic compare_lookup;
  logic compare_store;
  logic [SET_BITS-1:0] compare_set;
  logic check_lookup;
  logic check_store;
  logic [SET_BITS-1:0] check_set;
  lookup_result_t result_a;
  lookup_result_t result_b;
  logic return_valid;
  slice_request_t return_request;
  logic return_wait_miss;
  logic [MISS_INDEX_BITS-1:0] return_wait_index;
  logic return_wait_free;

  // responses
  logic response_push;
  logic [DATA_BITS-1:0] response_data;
  logic [ID_BITS-1:0] response_id;
  logic [PORT_BITS-1:0] response_port;
  logic response_error;
  logic response_write;
  logic [$clog2(RSPQ_ENTRIES+1)-1:0] response_count;
  logic head_error;
  logic head_write;

  // store buffer
  logic buffer_alloc;
  logic buffer_waiting;
  beat_address_t buffer_address;
  logic [WAY_BITS-1:0] buffer_way;
  logic [DATA_BITS-1:0] buffer_data;
  logic [ROW_BITS-1:0] buffer_image;
  logic [SB_INDEX_BITS-1:0] buffer_alloc_index;
  logic [$clog2(SB_ENTRIES+1)-1:0] buffer_free;
  logic base_hit;
  logic [DATA_BITS-1:0] base_data;
  logic [WAYS-1:0] overlay_valid;
  logic [ROW_BITS-1:0] overlay_row;
  logic drain_valid_a;
  logic drain_valid_b;
  write_entry_t drain_a;
  write_entry_t drain_b;
  logic [SB_INDEX_BITS-1:0] buffer_read_index;
  logic [DATA_BITS-1:0] buffer_read_data;
  logic buffer_release;
  logic [SB_INDEX_BITS-1:0] buffer_release_index;
  logic [SB_ENTRIES-1:0] buffer_active;
  beat_address_t [SB_ENTRIES-1:0] buffer_addresses;
  logic [SB_ENTRIES-1:0][WAY_BITS-1:0] buffer_ways;

  // repair queue
  logic repair_enqueue;
  logic repair_copy;
  logic repair_tag;
  beat_address_t repair_address;
  logic [WAY_BITS-1:0] repair_way;
  logic [DATA_BITS-1:0] repair_data;
  logic [ROW_BITS-1:0] repair_row;
  logic repair_valid_a;
  logic repair_valid_b;
  write_entry_t repair_write;
  logic [REPAIR_ENTRIES-1:0] repair_dropped;

  // misses
  logic miss_alloc;
  beat_address_t miss_address;
  logic [WAY_BITS-1:0] miss_way;
  logic miss_store;
  logic [BYTE_ENABLES-1:0] miss_byte_enable;
  logic [MISS_ENTRIES-1:0] miss_open;
  logic [MISS_ENTRIES-1:0][TAG_BITS-1:0] miss_tags;
  logic [MISS_ENTRIES-1:0][SET_BITS-1:0] miss_sets;
  logic [MISS_ENTRIES-1:0][WAY_BITS-1:0] miss_ways;
  logic [MISS_ENTRIES-1:0][(1<<BEAT_BITS)-1:0] miss_beats;
  logic [WAYS-1:0] filled_ways;
  logic [MISS_INDEX_BITS-1:0] miss_free_index;
  logic [SET_BITS-1:0] plru_set;
  logic plru_update;
  logic [WAY_BITS-1:0] plru_way;
  logic [2:0] plru_bits;
  logic evict_request;
  read_kind_t evict_kind;
  logic [SET_BITS-1:0] evict_set;
  logic [BEAT_BITS-1:0] evict_read_beat;
  logic [WAY_BITS-1:0] evict_way;
  logic tag_result_valid;
  logic tag_result_dirty;
  logic [TAG_BITS-1:0] tag_result_tag;
  logic data_result_valid;
  logic [DATA_BITS-1:0] data_result;
  logic fill_hold;
  logic fill_load;
  write_entry_t fill_write;
  logic fill_request;
  logic fill_row_read;

  // write registers
  logic pending_a;
  logic pending_b;
  logic take_repair_a;
  logic take_repair_b;
  logic take_drain_a;
  logic take_drain_b;
  row_write_t written_a;
  row_write_t written_b;
  row_write_t last_written_a;
  row_write_t last_written_b;
  logic [1:0] may_read;
  row_update_t update_a;
  row_update_t update_b;
  row_update_t fill_update;

  // error injection
  logic inject_en;
  logic inject_copy;
  logic inject_tag;
  logic inject_armed;
  logic inject_done_a;
  logic inject_done_b;
  logic [1:0] inject_quiet;

  // macro pins of copy A
  logic [WAYS-1:0] data_enable_a;
  logic [WAYS-1:0] data_write_a;
  logic [MACRO_ADDRESS_BITS-1:0] data_address_a;
  logic [DATA_BITS-1:0] data_write_data_a;
  logic [WAYS-1:0][DATA_BITS-1:0] data_read_a;
  logic parity_enable_a;
  logic parity_write_a;
  logic [ROW_BITS-1:0] parity_write_data_a;
  logic [ROW_BITS-1:0] parity_read_a;
  logic [WAYS-1:0] tag_enable_a;
  logic [WAYS-1:0] tag_write_a;
  logic [SET_BITS-1:0] tag_address_a;
  logic [TAG_WORD_BITS-1:0] tag_write_data_a;
  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_a;

  // macro pins of copy B
  logic [WAYS-1:0] data_enable_b;
  logic [WAYS-1:0] data_write_b;
  logic [MACRO_ADDRESS_BITS-1:0] data_address_b;
  logic [DATA_BITS-1:0] data_write_data_b;
  logic [WAYS-1:0][DATA_BITS-1:0] data_read_b;
  logic parity_enable_b;
  logic parity_write_b;
  logic [ROW_BITS-1:0] parity_write_data_b;
  logic [ROW_BITS-1:0] parity_read_b;
  logic [WAYS-1:0] tag_enable_b;
  logic [WAYS-1:0] tag_write_b;
  logic [SET_BITS-1:0] tag_address_b;
  logic [TAG_WORD_BITS-1:0] tag_write_data_b;
  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_b;

  // Register each copy's write once, and pass it on a cycle late to every holder of a row image,
  // so that no image update waits for the choice of lookup that decided the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written_a <= '0;
      last_written_b <= '0;
    end else begin
      last_written_a <= written_a;
      last_written_b <= written_b;
    end
  end

  assign update_a = '{valid: last_written_a.valid && last_written_a.data, set: last_written_a.set,
                      beat: last_written_a.beat, way: last_written_a.way, parity: last_written_a.parity};
  assign update_b = '{valid: last_written_b.valid && last_written_b.data, set: last_written_b.set,
                      beat: last_written_b.beat, way: last_written_b.way, parity: last_written_b.parity};
  assign fill_update = '{valid: update_a.valid && last_written_a.source == WRITE_FILL, set: update_a.set,
                         beat: update_a.beat, way: update_a.way, parity: update_a.parity};

  // Chains are stitched after synthesis
  assign scan_out = '0;

  l2_reset_walk u_walk (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (walk_active),
    .set    (walk_set)
  );

  l2_request_queue u_request_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .walk_active       (walk_active),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_tag           (req_tag),
    .req_set           (req_set),
    .req_beat          (req_beat),
    .req_wdata         (req_wdata),
    .req_be            (req_be),
    .req_id            (req_id),
    .req_port          (req_port),
    .req_ready         (req_ready),
    .return_valid      (return_valid),
    .return_request    (return_request),
    .return_wait_miss  (return_wait_miss),
    .return_wait_index (return_wait_index),
    .return_wait_free  (return_wait_free),
    .compare_lookup    (compare_lookup),
    .compare_store     (compare_store),
    .compare_set       (compare_set),
    .check_lookup    (check_lookup),
    .check_store     (check_store),
    .check_set       (check_set),
    .buffer_active     (buffer_active),
    .buffer_addresses  (buffer_addresses),
    .buffer_free       (buffer_free),
    .miss_open         (miss_open),
    .miss_tags         (miss_tags),
    .miss_sets         (miss_sets),
    .response_count    (response_count),
    .fill_request      (fill_request),
    .evict_request     (evict_request),
    .fill_hold         (fill_hold),
    .pending_a         (pending_a),
    .pending_b         (pending_b),
    .fill_grant        (fill_grant),
    .evict_grant       (evict_grant),
    .arrived_store     (arrived_store),
    .arrived_address   (arrived_address),
    .may_read          (may_read),
    .issue_valid       (issue_valid),
    .issue_request     (issue_request),
    .issue_copy        (issue_copy),
    .issue_read_a      (issue_read_a),
    .issue_read_b      (issue_read_b),
    .issue_address_a   (issue_address_a),
    .issue_address_b   (issue_address_b)
  );

  l2_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue_valid       (issue_valid),
    .issue_request     (issue_request),
    .issue_copy        (issue_copy),
    .issue_read_a      (issue_read_a),
    .issue_read_b      (issue_read_b),
    .issue_address_a   (issue_address_a),
    .issue_address_b   (issue_address_b),
    .evict_grant       (evict_grant),
    .evict_kind        (evict_kind),
    .evict_set         (evict_set),
    .evict_read_beat   (evict_read_beat),
    .evict_way         (evict_way),
    .read_a            (read_a),
    .read_b            (read_b),
    .read_address_a    (read_address_a),
    .read_address_b    (read_address_b),
    .capture_a         (capture_a),
    .capture_b         (capture_b),
    .compare_tag       (compare_tag),
    .named_way         (named_way),
    .search_address    (search_address),
    .base_hit          (base_hit),
    .base_data         (base_data),
    .overlay_valid     (overlay_valid),
    .overlay_row       (overlay_row),
    .compare_lookup    (compare_lookup),
    .compare_store     (compare_store),
    .compare_set       (compare_set),
    .result_a          (result_a),
    .result_b          (result_b),
    .update_a          (update_a),
    .update_b          (update_b),
    .miss_open         (miss_open),
    .miss_tags         (miss_tags),
    .miss_sets         (miss_sets),
    .miss_ways         (miss_ways),
    .miss_beats        (miss_beats),
    .filled_ways       (filled_ways),
    .miss_free_index   (miss_free_index),
    .plru_bits         (plru_bits),
    .check_lookup    (check_lookup),
    .check_store     (check_store),
    .check_set       (check_set),
    .return_valid      (return_valid),
    .return_request    (return_request),
    .return_wait_miss  (return_wait_miss),
    .return_wait_index (return_wait_index),
    .return_wait_free  (return_wait_free),
    .response_push     (response_push),
    .response_data     (response_data),
    .response_id       (response_id),
    .response_port     (response_port),
    .response_error    (response_error),
    .response_write    (response_write),
    .buffer_alloc      (buffer_alloc),
    .buffer_waiting    (buffer_waiting),
    .buffer_address    (buffer_address),
    .buffer_way        (buffer_way),
    .buffer_data       (buffer_data),
    .buffer_image      (buffer_image),
    .miss_alloc        (miss_alloc),
    .miss_address      (miss_address),
    .miss_way          (miss_way),
    .miss_store        (miss_store),
    .miss_byte_enable  (miss_byte_enable),
    .plru_set          (plru_set),
    .plru_update       (plru_update),
    .plru_way          (plru_way),
    .repair_enqueue    (repair_enqueue),
    .repair_copy       (repair_copy),
    .repair_tag        (repair_tag),
    .repair_address    (repair_address),
    .repair_way        (repair_way),
    .repair_data       (repair_data),
    .repair_row        (repair_row),
    .tag_result_valid  (tag_result_valid),
    .tag_result_dirty  (tag_result_dirty),
    .tag_result_tag    (tag_result_tag),
    .data_result_valid (data_result_valid),
    .data_result       (data_result),
    .err_valid         (err_valid),
    .err_copy          (err_copy),
    .err_tag           (err_tag),
    .err_fatal         (err_fatal),
    .err_set           (err_set),
    .err_way           (err_way),
    .err_beat          (err_beat)
  );

  l2_shift_queue #(
    .WIDTH (DATA_BITS + ID_BITS + PORT_BITS + 2),
    .DEPTH (RSPQ_ENTRIES)
  ) u_response_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (response_push),
    .push_data  ({response_data, response_id, response_port, response_error, response_write}),
    .pop        (rsp_valid && rsp_ready),
    .head_valid (rsp_valid),
    .head_data  ({rsp_data, rsp_id, rsp_port, head_error, head_write}),
    .count      (response_count)
  );

  // Hold the response flags at 0 while no response is offered, since the queue's payload has no reset
  assign rsp_err = rsp_valid && head_error;
  assign rsp_write = rsp_valid && head_write;

  l2_store_buffer u_store_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (buffer_alloc),
    .alloc_waiting   (buffer_waiting),
    .alloc_address   (buffer_address),
    .alloc_way       (buffer_way),
    .alloc_data      (buffer_data),
    .alloc_image     (buffer_image),
    .alloc_index     (buffer_alloc_index),
    .free_count      (buffer_free),
    .search_address  (search_address),
    .base_hit        (base_hit),
    .base_data       (base_data),
    .overlay_valid   (overlay_valid),
    .overlay_row     (overlay_row),
    .drain_valid_a   (drain_valid_a),
    .drain_a         (drain_a),
    .take_a          (take_drain_a),
    .drain_valid_b   (drain_valid_b),
    .drain_b         (drain_b),
    .take_b          (take_drain_b),
    .drained_a       (last_written_a.valid && last_written_a.source == WRITE_DRAIN),
    .drained_index_a (SB_INDEX_BITS'(last_written_a.index)),
    .drained_b       (last_written_b.valid && last_written_b.source == WRITE_DRAIN),
    .drained_index_b (SB_INDEX_BITS'(last_written_b.index)),
    .fill_update     (fill_update),
    .read_index      (buffer_read_index),
    .read_data       (buffer_read_data),
    .release_valid   (buffer_release),
    .release_index   (buffer_release_index),
    .active          (buffer_active),
    .addresses       (buffer_addresses),
    .ways            (buffer_ways)
  );

  l2_repair_queue u_repair_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enqueue_valid    (repair_enqueue),
    .enqueue_copy     (repair_copy),
    .enqueue_tag      (repair_tag),
    .enqueue_address  (repair_address),
    .enqueue_way      (repair_way),
    .enqueue_data     (repair_data),
    .enqueue_row      (repair_row),
    .buffer_active    (buffer_active),
    .buffer_addresses (buffer_addresses),
    .buffer_ways      (buffer_ways),
    .arriving_store   (arrived_store),
    .arriving_address (arrived_address),
    .store_allocated  (buffer_alloc && !buffer_waiting),
    .store_set        (buffer_address.set),
    .store_beat       (buffer_address.beat),
    .store_way        (buffer_way),
    .written_a        (last_written_a),
    .written_b        (last_written_b),
    .repair_valid_a   (repair_valid_a),
    .repair_valid_b   (repair_valid_b),
    .repair           (repair_write),
    .take_a           (take_repair_a),
    .take_b           (take_repair_b),
    .dropped          (repair_dropped)
  );

  l2_miss_unit u_miss_unit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .walk_active          (walk_active),
    .alloc_valid          (miss_alloc),
    .alloc_tag            (miss_address.tag),
    .alloc_set            (miss_address.set),
    .alloc_way            (miss_way),
    .alloc_store          (miss_store),
    .alloc_buffer_index   (buffer_alloc_index),
    .alloc_beat           (miss_address.beat),
    .alloc_byte_enable    (miss_byte_enable),
    .open                 (miss_open),
    .open_tags            (miss_tags),
    .open_sets            (miss_sets),
    .open_ways            (miss_ways),
    .open_beats           (miss_beats),
    .free_index           (miss_free_index),
    .buffer_active        (buffer_active),
    .buffer_addresses     (buffer_addresses),
    .buffer_ways          (buffer_ways),
    .buffer_read_index    (buffer_read_index),
    .buffer_read_data     (buffer_read_data),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .evict_request        (evict_request),
    .evict_kind           (evict_kind),
    .evict_set            (evict_set),
    .evict_read_beat      (evict_read_beat),
    .evict_way            (evict_way),
    .evict_grant          (evict_grant),
    .tag_result_valid     (tag_result_valid),
    .tag_result_dirty     (tag_result_dirty),
    .tag_result_tag       (tag_result_tag),
    .data_result_valid    (data_result_valid),
    .data_result          (data_result),
    .pending_a            (pending_a),
    .pending_b            (pending_b),
    .fill_hold            (fill_hold),
    .fill_load            (fill_load),
    .fill_write           (fill_write),
    .fill_request         (fill_request),
    .fill_row_read        (fill_row_read),
    .fill_grant           (fill_grant),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_line            (miss_line),
    .miss_entry           (miss_entry),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_entry           (fill_entry),
    .fill_beat            (fill_beat),
    .fill_data            (fill_data),
    .evict_valid          (evict_valid),
    .evict_ready          (evict_ready),
    .evict_line           (evict_line),
    .evict_beat           (evict_beat),
    .evict_data           (evict_data)
  );

  l2_plru u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_set   (plru_set),
    .read_bits  (plru_bits),
    .update     (plru_update),
    .update_set (plru_set),
    .update_way (plru_way)
  );

  // Register the injection level, then ignore it from the done pulse until the top has seen the
  // pulse and cleared its arm, which the input register delays by one more cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_en <= 1'b0;
      inject_copy <= 1'b0;
      inject_tag <= 1'b0;
      cfg_inject_done <= 1'b0;
      inject_quiet <= '0;
    end else begin
      inject_en <= cfg_inject_en;
      inject_copy <= cfg_inject_copy;
      inject_tag <= cfg_inject_tag;
      cfg_inject_done <= inject_done_a || inject_done_b;
      inject_quiet <= {inject_quiet[0], cfg_inject_done};
    end
  end

  assign inject_armed = inject_en && !cfg_inject_done && !(|inject_quiet);

  // Copy A
  l2_issue u_issue_a (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read              (read_a),
    .may_read          (may_read[0] || evict_grant),
    .busy              (may_read[0] || evict_grant || fill_grant || walk_active),
    .read_address      (read_address_a),
    .row_read          (fill_grant && fill_row_read),
    .walk              (walk_active),
    .walk_set          (walk_set),
    .sync_write        (fill_grant && !fill_row_read),
    .hold              (fill_hold),
    .fill_load         (fill_load),
    .fill_entry        (fill_write),
    .repair_valid      (repair_valid_a),
    .repair_entry      (repair_write),
    .drain_valid       (drain_valid_a),
    .drain_entry       (drain_a),
    .dropped           (repair_dropped),
    .take_repair       (take_repair_a),
    .take_drain        (take_drain_a),
    .pending           (pending_a),
    .written           (written_a),
    .inject_armed      (inject_armed && !inject_copy),
    .inject_tag        (inject_tag),
    .inject_done       (inject_done_a),
    .data_enable       (data_enable_a),
    .data_write        (data_write_a),
    .data_address      (data_address_a),
    .data_write_data   (data_write_data_a),
    .parity_enable     (parity_enable_a),
    .parity_write      (parity_write_a),
    .parity_write_data (parity_write_data_a),
    .parity_read_data  (parity_read_a),
    .tag_enable        (tag_enable_a),
    .tag_write         (tag_write_a),
    .tag_address       (tag_address_a),
    .tag_write_data    (tag_write_data_a)
  );

  l2_lookup u_lookup_a (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (capture_a),
    .compare_tag (compare_tag),
    .named_way   (named_way),
    .filled      (filled_ways),
    .tag_words   (tag_read_a),
    .beats       (data_read_a),
    .row         (parity_read_a),
    .result      (result_a)
  );

  l2_sram_data u_data_a0 (
    .clk        (clk),
    .enable     (data_enable_a[0]),
    .write      (data_write_a[0]),
    .address    (data_address_a),
    .write_data (data_write_data_a),
    .read_data  (data_read_a[0])
  );

  l2_sram_data u_data_a1 (
    .clk        (clk),
    .enable     (data_enable_a[1]),
    .write      (data_write_a[1]),
    .address    (data_address_a),
    .write_data (data_write_data_a),
    .read_data  (data_read_a[1])
  );

  l2_sram_data u_data_a2 (
    .clk        (clk),
    .enable     (data_enable_a[2]),
    .write      (data_write_a[2]),
    .address    (data_address_a),
    .write_data (data_write_data_a),
    .read_data  (data_read_a[2])
  );

  l2_sram_data u_data_a3 (
    .clk        (clk),
    .enable     (data_enable_a[3]),
    .write      (data_write_a[3]),
    .address    (data_address_a),
    .write_data (data_write_data_a),
    .read_data  (data_read_a[3])
  );

  l2_sram_parity u_parity_a (
    .clk        (clk),
    .enable     (parity_enable_a),
    .write      (parity_write_a),
    .address    (data_address_a),
    .write_data (parity_write_data_a),
    .read_data  (parity_read_a)
  );

  l2_sram_tag u_tag_a0 (
    .clk        (clk),
    .enable     (tag_enable_a[0]),
    .write      (tag_write_a[0]),
    .address    (tag_address_a),
    .write_data (tag_write_data_a),
    .read_data  (tag_read_a[0])
  );

  l2_sram_tag u_tag_a1 (
    .clk        (clk),
    .enable     (tag_enable_a[1]),
    .write      (tag_write_a[1]),
    .address    (tag_address_a),
    .write_data (tag_write_data_a),
    .read_data  (tag_read_a[1])
  );

  l2_sram_tag u_tag_a2 (
    .clk        (clk),
    .enable     (tag_enable_a[2]),
    .write      (tag_write_a[2]),
    .address    (tag_address_a),
    .write_data (tag_write_data_a),
    .read_data  (tag_read_a[2])
  );

  l2_sram_tag u_tag_a3 (
    .clk        (clk),
    .enable     (tag_enable_a[3]),
    .write      (tag_write_a[3]),
    .address    (tag_address_a),
    .write_data (tag_write_data_a),
    .read_data  (tag_read_a[3])
  );

  // Copy B
  l2_issue u_issue_b (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read              (read_b),
    .may_read          (may_read[1] || evict_grant),
    .busy              (may_read[1] || evict_grant || fill_grant || walk_active),
    .read_address      (read_address_b),
    .row_read          (fill_grant && fill_row_read),
    .walk              (walk_active),
    .walk_set          (walk_set),
    .sync_write        (fill_grant && !fill_row_read),
    .hold              (fill_hold),
    .fill_load         (fill_load),
    .fill_entry        (fill_write),
    .repair_valid      (repair_valid_b),
    .repair_entry      (repair_write),
    .drain_valid       (drain_valid_b),
    .drain_entry       (drain_b),
    .dropped           (repair_dropped),
    .take_repair       (take_repair_b),
    .take_drain        (take_drain_b),
    .pending           (pending_b),
    .written           (written_b),
    .inject_armed      (inject_armed && inject_copy),
    .inject_tag        (inject_tag),
    .inject_done       (inject_done_b),
    .data_enable       (data_enable_b),
    .data_write        (data_write_b),
    .data_address      (data_address_b),
    .data_write_data   (data_write_data_b),
    .parity_enable     (parity_enable_b),
    .parity_write      (parity_write_b),
    .parity_write_data (parity_write_data_b),
    .parity_read_data  (parity_read_b),
    .tag_enable        (tag_enable_b),
    .tag_write         (tag_write_b),
    .tag_address       (tag_address_b),
    .tag_write_data    (tag_write_data_b)
  );

  l2_lookup u_lookup_b (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (capture_b),
    .compare_tag (compare_tag),
    .named_way   (named_way),
    .filled      (filled_ways),
    .tag_words   (tag_read_b),
    .beats       (data_read_b),
    .row         (parity_read_b),
    .result      (result_b)
  );

  l2_sram_data u_data_b0 (
    .clk        (clk),
    .enable     (data_enable_b[0]),
    .write      (data_write_b[0]),
    .address    (data_address_b),
    .write_data (data_write_data_b),
    .read_data  (data_read_b[0])
  );

  l2_sram_data u_data_b1 (
    .clk        (clk),
    .enable     (data_enable_b[1]),
    .write      (data_write_b[1]),
    .address    (data_address_b),
    .write_data (data_write_data_b),
    .read_data  (data_read_b[1])
  );

  l2_sram_data u_data_b2 (
    .clk        (clk),
    .enable     (data_enable_b[2]),
    .write      (data_write_b[2]),
    .address    (data_address_b),
    .write_data (data_write_data_b),
    .read_data  (data_read_b[2])
  );

  l2_sram_data u_data_b3 (
    .clk        (clk),
    .enable     (data_enable_b[3]),
    .write      (data_write_b[3]),
    .address    (data_address_b),
    .write_data (data_write_data_b),
    .read_data  (data_read_b[3])
  );

  l2_sram_parity u_parity_b (
    .clk        (clk),
    .enable     (parity_enable_b),
    .write      (parity_write_b),
    .address    (data_address_b),
    .write_data (parity_write_data_b),
    .read_data  (parity_read_b)
  );

  l2_sram_tag u_tag_b0 (
    .clk        (clk),
    .enable     (tag_enable_b[0]),
    .write      (tag_write_b[0]),
    .address    (tag_address_b),
    .write_data (tag_write_data_b),
    .read_data  (tag_read_b[0])
  );

  l2_sram_tag u_tag_b1 (
    .clk        (clk),
    .enable     (tag_enable_b[1]),
    .write      (tag_write_b[1]),
    .address    (tag_address_b),
    .write_data (tag_write_data_b),
    .read_data  (tag_read_b[1])
  );

  l2_sram_tag u_tag_b2 (
    .clk        (clk),
    .enable     (tag_enable_b[2]),
    .write      (tag_write_b[2]),
    .address    (tag_address_b),
    .write_data (tag_write_data_b),
    .read_data  (tag_read_b[2])
  );

  l2_sram_tag u_tag_b3 (
    .clk        (clk),
    .enable     (tag_enable_b[3]),
    .write      (tag_write_b[3]),
    .address    (tag_address_b),
    .write_data (tag_write_data_b),
    .read_data  (tag_read_b[3])
  );

endmodule
