// Memory agent
`timescale 1ns / 1ps
module l2_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_miss_valid,
  output logic         mem_miss_ready,
  input  logic [39:6]  mem_miss_addr,
  input  logic [4:0]   mem_miss_tag,
  output logic         mem_fill_valid,
  input  logic         mem_fill_ready,
  output logic [4:0]   mem_fill_tag,
  output logic [1:0]   mem_fill_beat,
  output logic [127:0] mem_fill_data,
  input  logic         mem_evict_valid,
  output logic         mem_evict_ready,
  input  logic [39:6]  mem_evict_addr,
  input  logic [1:0]   mem_evict_beat,
  input  logic [127:0] mem_evict_data
);

  import l2_tb_pkg::*;

  typedef struct {
    bit [39:6] line;
    longint due;
    bit [3:0] sent;
    bit [127:0] beats[4];
  } fill_t;

  fill_t fills[int];
  bit evict_open = 0;
  bit [39:6] evict_line;
  int evict_next = 0;
  bit [127:0] evict_beats[4];
  bit evictable[bit [39:6]];
  bit miss_held = 0;
  bit [39:6] miss_held_addr;
  bit [4:0] miss_held_tag;
  bit in_reset = 1'b1;
  bit evict_held = 0;
  bit [39:6] evict_held_addr;
  bit [1:0] evict_held_beat;
  bit [127:0] evict_held_data;
  longint fill_beats = 0;
  longint evict_lines = 0;

  initial begin
    mem_miss_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_tag = '0;
    mem_fill_beat = '0;
    mem_fill_data = '0;
    mem_evict_ready = 1'b0;
  end

  function automatic bit idle();
    return fills.size() == 0 && !mem_fill_valid && !evict_open;
  endfunction

  function automatic bit line_filling(bit [39:6] line);
    foreach (fills[tag]) begin
      if (fills[tag].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void take_miss();
    fill_t fill;
    int tag = int'(mem_miss_tag);
    if (fills.exists(tag)) begin
      fail($sformatf("miss for %h reuses tag %0d before its fill ended", mem_miss_addr, tag));
    end
    if (mem_miss_addr[8:6] != mem_miss_tag[4:2]) begin
      fail($sformatf("miss for %h carries tag %0d of another slice", mem_miss_addr, tag));
    end
    if (line_filling(mem_miss_addr)) begin
      fail($sformatf("second miss for %h while its fill is open", mem_miss_addr));
    end
    if (!requested_lines.exists(mem_miss_addr)) begin
      fail($sformatf("miss for %h that no port requested", mem_miss_addr));
    end
    if (trace) begin
      $display("cycle %0d: miss %h tag %0d", cycle, mem_miss_addr, tag);
    end
    fill.line = mem_miss_addr;
    fill.due = cycle + longint'($urandom_range(fill_delay_max, fill_delay_min));
    fill.sent = 4'b0000;
    for (int beat = 0; beat < 4; beat++) begin
      fill.beats[beat] = image.memory_beat({mem_miss_addr, 2'(beat)});
    end
    fills[tag] = fill;
    evictable[mem_miss_addr] = 1;
    if (miss_count.exists(mem_miss_addr)) begin
      miss_count[mem_miss_addr]++;
    end else begin
      miss_count[mem_miss_addr] = 1;
    end
  endfunction

  function automatic void take_evict();
    string fault;
    if (trace) begin
      $display("cycle %0d: evict %h beat %0d data %h", cycle, mem_evict_addr, mem_evict_beat,
               mem_evict_data);
    end
    if (!evict_open) begin
      if (mem_evict_beat != 2'd0) begin
        fail($sformatf("evict of %h starts with beat %0d", mem_evict_addr, mem_evict_beat));
      end
      if (!evictable.exists(mem_evict_addr)) begin
        fail($sformatf("evict of %h, which was not filled since its last evict", mem_evict_addr));
      end
      if (!stored_lines.exists(mem_evict_addr)) begin
        fail($sformatf("evict of %h, which no port stored to", mem_evict_addr));
      end
      if (line_filling(mem_evict_addr)) begin
        fail($sformatf("evict of %h while its fill is open", mem_evict_addr));
      end
      evictable.delete(mem_evict_addr);
      evict_open = 1;
      evict_line = mem_evict_addr;
      evict_next = 0;
    end else if (mem_evict_addr != evict_line || int'(mem_evict_beat) != evict_next) begin
      fail($sformatf("evict beat %0d of %h inside the evict of %h, which expects beat %0d",
                     mem_evict_beat, mem_evict_addr, evict_line, evict_next));
    end
    fault = image.check_evict({mem_evict_addr, mem_evict_beat}, mem_evict_data);
    if (fault != "") begin
      fail(fault);
    end
    evict_beats[evict_next] = mem_evict_data;
    evict_next++;

    // Commit the line on its fourth beat
    // An evict cut short by a core reset never reaches memory.
    if (evict_next == 4) begin
      for (int beat = 0; beat < 4; beat++) begin
        image.write_memory({evict_line, 2'(beat)}, evict_beats[beat]);
      end
      evict_open = 0;
      evict_lines++;
    end
  endfunction

  // Check held misses and evicts
  // A core reset may withdraw them at its first edge.
  function automatic void check_held();
    if (miss_held && (mem_miss_valid || rst_n) && (!mem_miss_valid ||
        mem_miss_addr != miss_held_addr || mem_miss_tag != miss_held_tag)) begin
      fail($sformatf("miss for %h tag %0d changed before it was taken (valid %0d, %h tag %0d)",
                     miss_held_addr, miss_held_tag, mem_miss_valid, mem_miss_addr, mem_miss_tag));
    end
    if (evict_held && (mem_evict_valid || rst_n) && (!mem_evict_valid ||
        mem_evict_addr != evict_held_addr || mem_evict_beat != evict_held_beat ||
        mem_evict_data != evict_held_data)) begin
      fail($sformatf("evict of %h beat %0d changed before it was taken (valid %0d, %h beat %0d)",
                     evict_held_addr, evict_held_beat, mem_evict_valid, mem_evict_addr,
                     mem_evict_beat));
    end
    miss_held = mem_miss_valid && !mem_miss_ready;
    miss_held_addr = mem_miss_addr;
    miss_held_tag = mem_miss_tag;
    evict_held = mem_evict_valid && !mem_evict_ready;
    evict_held_addr = mem_evict_addr;
    evict_held_beat = mem_evict_beat;
    evict_held_data = mem_evict_data;
  endfunction

  function automatic void take_fill();
    int tag = int'(mem_fill_tag);
    if (trace) begin
      $display("cycle %0d: fill tag %0d beat %0d", cycle, tag, mem_fill_beat);
    end
    fills[tag].sent[mem_fill_beat] = 1'b1;
    fill_beats++;
    if (fills[tag].sent == 4'b1111) begin
      fills.delete(tag);
    end
  endfunction

  // Beats of a fill that may be sent now
  function automatic bit [3:0] sendable(int tag);
    if (!fills_held) begin
      return ~fills[tag].sent;
    end
    if (!released_beats.exists(fills[tag].line)) begin
      return 4'b0000;
    end
    return released_beats[fills[tag].line] & ~fills[tag].sent;
  endfunction

  // Offer a fill beat
  function automatic void offer_fill();
    int choices[$];
    int tag;
    int beat;
    bit [3:0] allowed;
    mem_fill_valid <= 1'b0;
    mem_fill_tag <= 5'($urandom);
    mem_fill_beat <= 2'($urandom);
    mem_fill_data <= random_beat();
    if ((fills_held && released_beats.size() == 0) || chance(fill_gap_percent)) begin
      return;
    end
    foreach (fills[key]) begin
      if (fills[key].due <= cycle && sendable(key) != 4'b0000) begin
        choices.push_back(key);
      end
    end
    if (choices.size() == 0) begin
      return;
    end
    tag = choices[$urandom_range(choices.size() - 1)];
    allowed = sendable(tag);
    beat = fills_in_order ? 0 : $urandom_range(3);
    while (!allowed[beat]) begin
      beat = (beat + 1) % 4;
    end
    mem_fill_valid <= 1'b1;
    mem_fill_tag <= 5'(tag);
    mem_fill_beat <= 2'(beat);
    mem_fill_data <= fills[tag].beats[beat];
  endfunction

  always @(posedge clk) begin

    // A transfer at the first edge with rst_n low still belongs to the time before the reset.
    if (!in_reset) begin
      check_held();

      // Check misses against open evicts
      if (mem_miss_valid && ((evict_open && evict_line == mem_miss_addr) ||
                             (mem_evict_valid && mem_evict_addr == mem_miss_addr))) begin
        fail($sformatf("miss for %h offered before its evict ended", mem_miss_addr));
      end

      if (mem_miss_valid && mem_miss_ready) begin
        take_miss();
      end

      if (mem_evict_valid && mem_evict_ready) begin
        take_evict();
      end

      // Retire a fill beat
      if (mem_fill_valid && mem_fill_ready) begin
        take_fill();
      end
    end

    // Drop owed fills and evicts
    if (!rst_n) begin
      fills.delete();
      evictable.delete();
      evict_open = 0;
      miss_held = 0;
      evict_held = 0;
      mem_fill_valid <= 1'b0;
    end

    // Forget cached lines
    // This waits for the second low edge, after the last transfer of the old time.
    if (!rst_n && in_reset) begin
      requested_lines.delete();
      stored_lines.delete();
      miss_count.delete();
      image.core_reset();
    end

    if (rst_n && (!mem_fill_valid || mem_fill_ready)) begin
      offer_fill();
    end

    mem_miss_ready <= chance(miss_ready_percent);
    mem_evict_ready <= chance(evict_ready_percent);
    in_reset = !rst_n;
  end

endmodule
