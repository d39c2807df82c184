// Niter-L2 shared parameters
package l2_pkg;

  // slice queues
  localparam int SB_ENTRIES = 6;
  localparam int RQ_ENTRIES = 6;
  localparam int RSPQ_ENTRIES = 4;
  localparam int REPAIR_ENTRIES = 8;
  localparam int MISS_ENTRIES = 4;

  // address fields
  localparam int TAG_BITS = 25;
  localparam int SET_BITS = 6;
  localparam int BEAT_BITS = 2;
  localparam int SLICE_BITS = 3;
  localparam int LINE_BITS = TAG_BITS + SET_BITS;

  // beat and parity widths
  localparam int DATA_BITS = 128;
  localparam int BYTE_ENABLES = 16;
  localparam int PARITY_BITS = 8;
  localparam int WAYS = 4;
  localparam int ROW_BITS = WAYS * PARITY_BITS;
  localparam int TAG_WORD_BITS = 28;
  localparam int ID_BITS = 6;
  localparam int PORTS = 4;
  localparam int SLICES = 8;

  // scan chains
  localparam int SLICE_CHAINS = 24;
  localparam int TOP_PCLK_CHAINS = 1;

  // top request and response buffering
  localparam int COLUMNS = SLICES / 2;
  localparam int REQUEST_ENTRIES = 12;
  localparam int REQUEST_DATA_ENTRIES = 8;
  localparam int RESPONSE_CREDITS = 2;
  localparam int ACKNOWLEDGE_CREDITS = 2;
  localparam int LOG_ENTRIES = 8;

  // request as granted to a slice
  typedef struct packed {
    logic                    write;
    logic [TAG_BITS-1:0]     tag;
    logic [SET_BITS-1:0]     set;
    logic [BEAT_BITS-1:0]    beat;
    logic [DATA_BITS-1:0]    wdata;
    logic [BYTE_ENABLES-1:0] be;
    logic [ID_BITS-1:0]      id;
  } request_t;

  // response on a column bus
  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [ID_BITS-1:0]   id;
    logic                 err;
  } response_t;

  // store acknowledgement on a column bus
  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic               err;
  } acknowledge_t;

  // slice index widths
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int PORT_BITS = $clog2(PORTS);
  localparam int RQ_INDEX_BITS = $clog2(RQ_ENTRIES);
  localparam int SB_INDEX_BITS = $clog2(SB_ENTRIES);
  localparam int REPAIR_INDEX_BITS = $clog2(REPAIR_ENTRIES);
  localparam int MISS_INDEX_BITS = $clog2(MISS_ENTRIES);
  localparam int WRITE_INDEX_BITS = SB_INDEX_BITS > REPAIR_INDEX_BITS ? SB_INDEX_BITS : REPAIR_INDEX_BITS;
  localparam int MACRO_ADDRESS_BITS = SET_BITS + BEAT_BITS;

  // slice queues behind the request queue
  localparam int EVICT_ENTRIES = 2;
  localparam int FILL_ENTRIES = 2;

  // A returned request leaves the check stage while two more lookups may be in flight, so three
  // return entries always have room.
  localparam int RETURN_ENTRIES = 3;

  // beat within the slice
  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    logic [BEAT_BITS-1:0] beat;
  } beat_address_t;

  // request inside the slice
  typedef struct packed {
    logic                    write;
    beat_address_t           address;
    logic [BYTE_ENABLES-1:0] byte_enable;
    logic [DATA_BITS-1:0]    write_data;
    logic [ID_BITS-1:0]      id;
    logic [PORT_BITS-1:0]    port;
    logic                    replay;
    logic                    answered;
    logic                    repair_tag;
    logic [WAY_BITS-1:0]     repair_way;
  } slice_request_t;

  // macro reads that pass the compare register
  typedef enum logic [1:0] {
    READ_LOOKUP,
    READ_EVICT_TAG,
    READ_EVICT_DATA
  } read_kind_t;

  // owners of a copy's write register
  typedef enum logic [1:0] {
    WRITE_DRAIN,
    WRITE_REPAIR,
    WRITE_FILL
  } write_source_t;

  // one write into the macros of one copy
  typedef struct packed {
    write_source_t               source;
    logic [WRITE_INDEX_BITS-1:0] index;
    logic                        data;
    logic                        tag;
    logic [SET_BITS-1:0]         set;
    logic [BEAT_BITS-1:0]        beat;
    logic [WAY_BITS-1:0]         way;
    logic [DATA_BITS-1:0]        beat_data;
    logic [ROW_BITS-1:0]         row;
    logic [TAG_WORD_BITS-1:0]    tag_word;
  } write_entry_t;

  // write seen by every holder of a row image
  typedef struct packed {
    logic                        valid;
    write_source_t               source;
    logic [WRITE_INDEX_BITS-1:0] index;
    logic                        data;
    logic                        tag;
    logic [SET_BITS-1:0]         set;
    logic [BEAT_BITS-1:0]        beat;
    logic [WAY_BITS-1:0]         way;
    logic [PARITY_BITS-1:0]      parity;
  } row_write_t;

  // new parity byte of one way in a row
  typedef struct packed {
    logic                   valid;
    logic [SET_BITS-1:0]    set;
    logic [BEAT_BITS-1:0]   beat;
    logic [WAY_BITS-1:0]    way;
    logic [PARITY_BITS-1:0] parity;
  } row_update_t;

  // compare register of one copy
  typedef struct packed {
    logic                            hit;
    logic [WAY_BITS-1:0]             hit_way;
    logic [WAYS-1:0]                 data_bad;
    logic [WAYS-1:0]                 valid;
    logic [WAYS-1:0]                 tag_bad;
    logic [ROW_BITS-1:0]             row;
    logic [DATA_BITS-1:0]            data;
    logic [DATA_BITS-1:0]            named_data;
    logic [TAG_WORD_BITS-1:0]        named_tag;
  } lookup_result_t;

  // even parity of each 16-bit group of a beat
  function automatic logic [PARITY_BITS-1:0] beat_parity(input logic [DATA_BITS-1:0] data);
    for (int group = 0; group < PARITY_BITS; group++) begin
      beat_parity[group] = ^data[16*group +: 16];
    end
  endfunction

  // valid tag word with its parity
  function automatic logic [TAG_WORD_BITS-1:0] make_tag_word(input logic dirty, input logic [TAG_BITS-1:0] tag);
    make_tag_word = {^{dirty, 1'b1, tag}, dirty, 1'b1, tag};
  endfunction

endpackage
