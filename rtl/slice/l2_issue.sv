// Macro inputs of one copy
module l2_issue
  import l2_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // reads, and every cycle in which one may come
  input  logic                                   read,
  input  logic                                   may_read,
  input  logic                                   busy,
  input  logic [MACRO_ADDRESS_BITS-1:0]          read_address,
  input  logic                                   row_read,
  input  logic                                   walk,
  input  logic [SET_BITS-1:0]                    walk_set,
  input  logic                                   sync_write,

  // write register
  input  logic                                   hold,
  input  logic                                   fill_load,
  input  write_entry_t                           fill_entry,
  input  logic                                   repair_valid,
  input  write_entry_t                           repair_entry,
  input  logic                                   drain_valid,
  input  write_entry_t                           drain_entry,
  input  logic [REPAIR_ENTRIES-1:0]              dropped,
  output logic                                   take_repair,
  output logic                                   take_drain,
  output logic                                   pending,
  output row_write_t                             written,

  // error injection
  input  logic                                   inject_armed,
  input  logic                                   inject_tag,
  output logic                                   inject_done,

  // macro pins
  output logic [WAYS-1:0]                        data_enable,
  output logic [WAYS-1:0]                        data_write,
  output logic [MACRO_ADDRESS_BITS-1:0]          data_address,
  output logic [DATA_BITS-1:0]                   data_write_data,
  output logic                                   parity_enable,
  output logic                                   parity_write,
  output logic [ROW_BITS-1:0]                    parity_write_data,
  input  logic [ROW_BITS-1:0]                    parity_read_data,
  output logic [WAYS-1:0]                        tag_enable,
  output logic [WAYS-1:0]                        tag_write,
  output logic [SET_BITS-1:0]                    tag_address,
  output logic [TAG_WORD_BITS-1:0]               tag_write_data
);

  write_entry_t incoming;
  logic entry_valid;
  write_source_t entry_source;
  logic [WRITE_INDEX_BITS-1:0] entry_index;
  logic entry_data;
  logic entry_tag;
  logic [SET_BITS-1:0] entry_set;
  logic [BEAT_BITS-1:0] entry_beat;
  logic [WAY_BITS-1:0] entry_way;
  logic [DATA_BITS-1:0] entry_beat_data;
  logic [ROW_BITS-1:0] entry_row;
  logic [TAG_WORD_BITS-1:0] entry_tag_word;
  logic row_capture;
  logic fill_written;
  logic kill;
  logic write_now;
  logic free;
  logic load;
  logic entry_clock;
  logic row_clock;
  logic [WAYS-1:0] way_select;
  logic inject_data_hit;
  logic inject_tag_hit;

  // Drop a held repair that a newer write has covered
  assign kill = entry_source == WRITE_REPAIR && dropped[REPAIR_INDEX_BITS'(entry_index)];

  // Write in a cycle that no read can take, or together with the other copy for a fill. Busy is
  // known early, so the write and the next load do not wait for the choice of lookup.
  assign write_now = entry_valid && (entry_source == WRITE_FILL ? sync_write : !busy);
  assign free = !entry_valid || write_now;

  // Load the register one cycle ahead of its write, but not in a fill's write cycle nor the one
  // after, since the fill's parity byte reaches the store and repair images only then
  assign take_repair = free && !hold && !fill_load && !sync_write && !fill_written && repair_valid;
  assign take_drain = free && !hold && !fill_load && !sync_write && !fill_written && !repair_valid && drain_valid;
  assign load = fill_load || take_repair || take_drain;
  assign incoming = fill_load ? fill_entry : take_repair ? repair_entry : drain_entry;
  assign pending = entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      row_capture <= 1'b0;
      fill_written <= 1'b0;
    end else begin
      entry_valid <= load || (entry_valid && !write_now && !kill);
      row_capture <= row_read;
      fill_written <= sync_write;
    end
  end

  l2_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_source <= incoming.source;
    entry_index <= incoming.index;
    entry_data <= incoming.data;
    entry_tag <= incoming.tag;
    entry_set <= incoming.set;
    entry_beat <= incoming.beat;
    entry_way <= incoming.way;
    entry_beat_data <= incoming.beat_data;
    entry_tag_word <= incoming.tag_word;
  end

  // Take a fill's row from the read one cycle earlier, keeping the fill's own parity byte
  l2_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load || row_capture),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (load) begin
      entry_row <= incoming.row;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (WAY_BITS'(way) != entry_way) begin
          entry_row[PARITY_BITS*way +: PARITY_BITS] <= parity_read_data[PARITY_BITS*way +: PARITY_BITS];
        end
      end
    end
  end

  // Report the write to the row image holders
  always_comb begin
    written.valid = write_now;
    written.source = entry_source;
    written.index = entry_index;
    written.data = entry_data;
    written.tag = entry_tag;
    written.set = entry_set;
    written.beat = entry_beat;
    written.way = entry_way;
    written.parity = entry_row[PARITY_BITS*entry_way +: PARITY_BITS];
  end

  // Flip one parity bit of the next armed write
  assign inject_data_hit = inject_armed && !inject_tag && write_now && entry_data;
  assign inject_tag_hit = inject_armed && inject_tag && write_now && entry_tag;
  assign inject_done = inject_data_hit || inject_tag_hit;

  // Steer the addresses with may_read, which is known before the lookup choice, and let the late
  // read address pass one OR only, since it is 0 in every cycle without may_read. Writes other
  // than fills wait for a cycle without may_read, and fills and the reset walk never have it.
  a_read_address: assert property (@(posedge clk) disable iff (!rst_n) read |-> may_read);
  a_read_address_idle: assert property (@(posedge clk) disable iff (!rst_n) !may_read |-> read_address == '0);
  a_write_address: assert property (@(posedge clk) disable iff (!rst_n) (write_now || row_read || walk) |-> !may_read);

  // Drive the macros
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_select[way] = entry_way == WAY_BITS'(way);
    end

    data_address = read_address | ({MACRO_ADDRESS_BITS{!may_read}} & {entry_set, entry_beat});
    data_enable = {WAYS{read}} | ({WAYS{write_now && entry_data}} & way_select);
    data_write = {WAYS{write_now && entry_data}} & way_select;
    data_write_data = entry_beat_data;

    parity_enable = read || row_read || (write_now && entry_data);
    parity_write = write_now && entry_data;
    parity_write_data = entry_row;
    if (inject_data_hit) begin
      parity_write_data[PARITY_BITS*entry_way] = !entry_row[PARITY_BITS*entry_way];
    end

    tag_address = read_address[MACRO_ADDRESS_BITS-1 -: SET_BITS] | ({SET_BITS{!may_read}} & (walk ? walk_set : entry_set));
    tag_enable = {WAYS{read || walk}} | ({WAYS{write_now && entry_tag}} & way_select);
    tag_write = {WAYS{walk}} | ({WAYS{write_now && entry_tag}} & way_select);
    tag_write_data = walk ? '0 : entry_tag_word;
    if (inject_tag_hit) begin
      tag_write_data[TAG_WORD_BITS-1] = !entry_tag_word[TAG_WORD_BITS-1];
    end
  end

endmodule
