// Niter-L2 runs on beat order, row images and the log clear
`timescale 1ns / 1ps

module l2_tb_hazards (
  input logic clk,
  input logic pclk
);

  import l2_tb_pkg::*;

  // Shared steps of the test sequences

  function automatic bit [39:6] line_at(int slice, int set, bit [24:0] tag);
    return l2_tb.tests.line_at(slice, set, tag);
  endfunction

  function automatic bit [39:0] address(bit [39:6] line, int beat);
    return l2_tb.tests.address(line, beat);
  endfunction

  function automatic void load(int port, bit [39:0] addr, int gap = 0);
    l2_tb.tests.load(port, addr, gap);
  endfunction

  function automatic void store(int port, bit [39:0] addr, bit [127:0] data,
                                bit [15:0] be = 16'hFFFF, int gap = 0);
    l2_tb.tests.store(port, addr, data, be, gap);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 5000);
    l2_tb.tests.wait_quiet(limit);
  endtask

  task automatic fresh_start();
    l2_tb.tests.core_reset();
    l2_tb.tests.wait_core_ready();
  endtask

  // Wait for the falling edge after which the count of rising edges is the given one
  // A request planned there is accepted at the next edge but one.
  task automatic wait_edge(longint target, string step);
    @(negedge clk);
    if (cycle > target) begin
      fail($sformatf("%s planned at cycle %0d, but the test reached it at %0d", step, target,
                     cycle));
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Release every beat of a line's fill, or some of them
  function automatic void release_fill(bit [39:6] line, bit [3:0] beats = 4'b1111);
    if (released_beats.exists(line)) begin
      released_beats[line] |= beats;
    end else begin
      released_beats[line] = beats;
    end
  endfunction

  function automatic completion_t finished_request(int port, bit write, bit [39:0] addr);
    foreach (finished[port][i]) begin
      if (finished[port][i].request.write == write &&
          finished[port][i].request.addr[39:4] == addr[39:4]) begin
        return finished[port][i];
      end
    end
    fail($sformatf("port %0d has no finished %s of %h", port, write ? "store" : "load", addr));
    return finished[port][0];
  endfunction

  // Misses and fill beats taken by the memory agent, with their cycles
  longint miss_cycles[bit [39:6]][$];
  longint fill_cycles[bit [39:6]][4];
  bit [39:6] tag_lines[int];

  always @(posedge clk) begin
    if (l2_tb.rst_n && l2_tb.mem_fill_valid && l2_tb.mem_fill_ready &&
        tag_lines.exists(int'(l2_tb.mem_fill_tag))) begin
      fill_cycles[tag_lines[int'(l2_tb.mem_fill_tag)]][l2_tb.mem_fill_beat] = cycle;
    end
    if (l2_tb.rst_n && l2_tb.mem_miss_valid && l2_tb.mem_miss_ready) begin
      miss_cycles[l2_tb.mem_miss_addr].push_back(cycle);
      tag_lines[int'(l2_tb.mem_miss_tag)] = l2_tb.mem_miss_addr;
    end
  end

  function automatic bit missed_between(bit [39:6] line, longint first, longint last);
    longint taken[$];
    if (!miss_cycles.exists(line)) begin
      return 0;
    end
    taken = miss_cycles[line];
    foreach (taken[i]) begin
      if (taken[i] > first && taken[i] < last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Cycles of a line's first and last fill beats, or -1
  function automatic void fill_span(bit [39:6] line, output longint first, output longint last);
    first = -1;
    last = -1;
    if (!fill_cycles.exists(line)) begin
      return;
    end
    foreach (fill_cycles[line][beat]) begin
      if (first < 0 || fill_cycles[line][beat] < first) begin
        first = fill_cycles[line][beat];
      end
      if (fill_cycles[line][beat] > last) begin
        last = fill_cycles[line][beat];
      end
    end
  endfunction

  // Tell whether a pair of one port waited while its line was replaced and filled again
  // The replacing line's fill starts after both requests were accepted and ends before the
  // first one is answered, and the pair's line is missed again before the last answer. The
  // answer of a store does not show when it is performed, so this is the nearest sign at the
  // ports that the pair was held across the refill.
  function automatic bit waited_across_refill(bit [39:6] line, bit [39:6] replacing,
                                              completion_t first, completion_t second);
    longint accepted = first.accepted > second.accepted ? first.accepted : second.accepted;
    longint answered = first.answered > second.answered ? first.answered : second.answered;
    longint fill_first;
    longint fill_last;
    fill_span(replacing, fill_first, fill_last);
    return fill_first > accepted && fill_last < first.answered &&
           missed_between(line, fill_first, answered);
  endfunction

  // Load, then store to one beat on one port, with the line evicted and filled again between
  // The addresses are four lines of slice 3, set 2, then lines of sets 4 and 6 and a fifth line
  // of set 2 (B). Cycles count from the acceptance of the load of set 4. Each trial starts from a
  // core reset, so that set 2 fills its ways in order and its tree points at way 0.
  task automatic port_order_trial(int store_gap, int shift, output bit met);
    bit [39:6] ways[4];
    bit [39:0] set4_addr = 40'h00500408c0;
    bit [39:0] set6_addr = 40'h0050048cc0;
    bit [39:0] line_b_addr = 40'h00500504c0;
    bit [39:6] set4 = set4_addr[39:6];
    bit [39:6] set6 = set6_addr[39:6];
    bit [39:6] line_b = line_b_addr[39:6];
    bit [39:0] load_addr = 40'h00500004c7;
    bit [39:0] store_addr = 40'h00500004c3;
    bit [39:0] fill_addr[4] = '{40'h00500004f0, 40'h00500084e0, 40'h00500104c0, 40'h00500184f0};
    bit [127:0] original;
    completion_t pair_load;
    completion_t pair_store;
    longint start;
    longint fill_first;
    longint fill_last;

    fresh_start();
    l2_tb.tests.settings();
    fill_delay_min = 0;
    fill_delay_max = 0;
    released_beats.delete();
    miss_cycles.delete();
    fill_cycles.delete();
    original = image.memory_beat(load_addr[39:4]);

    // Fill ways 0 to 3 of set 2
    foreach (fill_addr[i]) begin
      ways[i] = fill_addr[i][39:6];
      load(0, fill_addr[i]);
      wait_quiet();
      wait_cycles(30);
    end

    // Hold the fills, then send the requests at their cycles
    finished[0].delete();
    finished[1].delete();
    recording = 1;
    fills_held = 1;
    start = cycle + 2;
    wait_edge(start - 1, "load of set 4");
    load(2, set4_addr);
    wait_edge(start + 29, "load of set 6");
    load(3, set6_addr);
    wait_edge(start + 59, "store to line B");
    store(0, line_b_addr, random_beat());
    wait_edge(start + 89, "load of the pair");
    load(1, load_addr);
    wait_edge(start + 89 + store_gap, "store of the pair");
    store(1, store_addr, random_beat(), 16'h552F);

    // Return the fills of sets 4 and 6, then B's and every later one at once
    wait_edge(start + 121 + shift, "fill of set 4");
    release_fill(set4);
    wait_edge(start + 151 + shift, "fill of set 6");
    release_fill(set6);
    wait_edge(start + 181 + shift, "fill of line B");
    fills_held = 0;
    wait_quiet();
    recording = 0;
    released_beats.delete();

    // Judge the trial
    pair_load = finished_request(1, 0, load_addr);
    pair_store = finished_request(1, 1, store_addr);
    met = waited_across_refill(ways[0], line_b, pair_load, pair_store);
    fill_span(line_b, fill_first, fill_last);
    $display("cycle %0d: port_order: load accepted at +%0d, answered at +%0d", cycle,
             pair_load.accepted - start, pair_load.answered - start);
    $display("cycle %0d: port_order: store accepted at +%0d, answered at +%0d", cycle,
             pair_store.accepted - start, pair_store.answered - start);
    $display("cycle %0d: port_order: line B filled from +%0d to +%0d, way 0 missed again at +%0d",
             cycle, fill_first - start, fill_last - start, miss_cycles[ways[0]][$] - start);
    $display("cycle %0d: port_order: pair waited across the refill %0d", cycle, met);
    if (pair_load.data != original) begin
      fail($sformatf("port 1 load of %h returned %h, but the beat before the store was %h",
                     load_addr, pair_load.data, original));
    end
  endtask

  // Load and store pairs of one port to one beat, in several timings
  task automatic test_port_order();
    int store_gaps[5] = '{2, 1, 3, 2, 2};
    int shifts[5] = '{0, 0, 0, -6, 6};
    int met_count = 0;
    int trials = 0;
    foreach (shifts[k]) begin
      bit met;
      $display("cycle %0d: port_order: trial %0d, store %0d cycles behind, fills moved %0d cycles",
               cycle, k, store_gaps[k], shifts[k]);
      port_order_trial(store_gaps[k], shifts[k], met);
      met_count += met;
      trials++;
    end
    l2_tb.tests.settings();
    $display("port_order: %0d of %0d trials held the pair across a refill of its line", met_count,
             trials);
    if (met_count == 0) begin
      fail("port_order: no trial held the pair while its line was replaced and filled again");
    end
  endtask

  // Random rounds of the same meeting: a pair of requests of one port to one beat of a line that
  // the next miss of its set replaces, while loads of other sets wait for their fills. The
  // ports, kinds of the pair, beats, cycles and the order of the fills are drawn for each round.
  typedef struct {
    longint at;
    int action;
    int port;
    bit [39:0] addr;
    bit [15:0] enables;
  } step_t;

  localparam int PAIR_ROUNDS = 16;
  localparam int STEP_LOAD = 0;
  localparam int STEP_STORE = 1;
  localparam int STEP_RELEASE = 2;
  localparam int STEP_FREE = 3;

  function automatic step_t step(longint at, int action, int port = 0, bit [39:0] addr = '0,
                                 bit [15:0] enables = 16'hFFFF);
    step_t value;
    value.at = at;
    value.action = action;
    value.port = port;
    value.addr = addr;
    value.enables = enables;
    return value;
  endfunction

  typedef step_t step_list_t[$];

  // Plan a pair of requests of one port to one beat
  function automatic step_list_t pair_steps(longint at, int port, bit [39:0] addr);
    int gap = $urandom_range(3);
    bit [15:0] partial = 16'($urandom) | 16'h0101;
    step_t first;
    step_t second;
    step_list_t pair;
    if (partial == 16'hFFFF) begin
      partial = 16'h0F0F;
    end
    case ($urandom_range(4))
      0: begin
        first = step(at, STEP_LOAD, port, addr);
        second = step(at + gap, STEP_STORE, port, addr, partial);
      end
      1: begin
        first = step(at, STEP_LOAD, port, addr);
        second = step(at + gap, STEP_STORE, port, addr);
      end
      2: begin
        first = step(at, STEP_STORE, port, addr);
        second = step(at + gap, STEP_STORE, port, addr, partial);
      end
      3: begin
        first = step(at, STEP_STORE, port, addr, partial);
        second = step(at + gap, STEP_LOAD, port, addr);
      end
      default: begin
        first = step(at, STEP_STORE, port, addr);
        second = step(at + gap, STEP_LOAD, port, addr);
      end
    endcase
    pair.push_back(first);
    pair.push_back(second);
    return pair;
  endfunction

  // Run one round and tell whether its pair went back to wait and its line was filled again
  task automatic pair_round(int set, output bit met);
    bit [39:6] lines[4];
    bit [39:6] line_b = line_at(3, set, 25'($urandom));
    int background;
    step_t steps[$];
    step_list_t pair;
    int pair_port = $urandom_range(3);
    bit [39:0] pair_addr;
    longint start;
    completion_t done[$];

    // Fill the set with four new lines in turn, so that the next miss replaces the first
    fills_held = 0;
    fill_delay_min = 0;
    fill_delay_max = 0;
    foreach (lines[i]) begin
      lines[i] = line_at(3, set, 25'($urandom));
      load($urandom_range(3), address(lines[i], $urandom_range(3)));
      wait_quiet();
    end
    pair_addr = address(lines[0], $urandom_range(3));

    // Draw the round: loads of other sets, the miss into the set, the pair, then the fills
    fills_held = 1;
    released_beats.delete();
    start = cycle + 2;
    background = 2 + $urandom_range(1);
    for (int i = 0; i < background; i++) begin
      bit [39:6] other = line_at(3, (set + 2 + 2 * $urandom_range(29)) % 64, 25'($urandom));
      steps.push_back(step(start + $urandom_range(30), STEP_LOAD, $urandom_range(3),
                           address(other, $urandom_range(3))));
      steps.push_back(step(start + 50 + $urandom_range(50), STEP_RELEASE, 0, {other, 6'h00}));
    end
    if (chance(50)) begin
      steps.push_back(step(start + 35, STEP_STORE, $urandom_range(3),
                           address(line_b, $urandom_range(3))));
    end else begin
      steps.push_back(step(start + 35, STEP_LOAD, $urandom_range(3),
                           address(line_b, $urandom_range(3))));
    end
    pair = pair_steps(start + 45 + $urandom_range(20), pair_port, pair_addr);
    foreach (pair[i]) begin
      steps.push_back(pair[i]);
    end
    steps.push_back(step(start + 120 + $urandom_range(60), STEP_FREE));
    steps.sort(entry) with (entry.at);

    // Play it
    finished[pair_port].delete();
    recording = 1;
    foreach (steps[i]) begin
      while (cycle < steps[i].at) begin
        @(negedge clk);
      end
      case (steps[i].action)
        STEP_LOAD: load(steps[i].port, steps[i].addr);
        STEP_STORE: store(steps[i].port, steps[i].addr, random_beat(), steps[i].enables);
        STEP_RELEASE: release_fill(steps[i].addr[39:6]);
        default: fills_held = 0;
      endcase
    end
    wait_quiet();
    recording = 0;
    released_beats.delete();

    // Find the pair among the port's requests
    foreach (finished[pair_port][i]) begin
      if (finished[pair_port][i].request.addr[39:4] == pair_addr[39:4]) begin
        done.push_back(finished[pair_port][i]);
      end
    end
    if (done.size() != 2) begin
      fail($sformatf("port_order_random: %0d requests of the pair to %h finished", done.size(),
                     pair_addr));
    end
    done.sort(entry) with (entry.accepted);
    met = waited_across_refill(lines[0], line_b, done[0], done[1]);
  endtask

  task automatic test_port_order_random();
    int met_count = 0;
    int sets[$];
    for (int set = 0; set < 64; set++) begin
      sets.push_back(set);
    end
    sets.shuffle();
    l2_tb.tests.settings();
    miss_cycles.delete();
    fill_cycles.delete();
    for (int round = 0; round < PAIR_ROUNDS; round++) begin
      bit met;
      pair_round(sets[round], met);
      met_count += met;
      $display("cycle %0d: port_order_random: round %0d in set %0d, waited across a refill %0d",
               cycle, round, sets[round], met);
    end
    l2_tb.tests.settings();
    $display("port_order_random: %0d of %0d rounds met the refill", met_count, PAIR_ROUNDS);
    if (met_count < 2) begin
      fail("port_order_random: fewer than two rounds held the pair across a refill of its line");
    end
  endtask

  // One parity error spread to the other copy through a store's row image
  // Lines Y and X of slice 2 share set 17, whose lookups read copy B. The injection rides on Y's
  // first fill beat, beat 1, into copy B. A store to X's beat 1 looks up the row after X's fill
  // and before Y's last beat makes Y valid, then drains its row image into both copies. Each
  // trial starts from a core reset, so that Y takes way 0 and X way 1.
  task automatic row_image_trial(bit copy);
    int set = copy ? 17 : 16;
    bit [39:6] line_y = line_at(2, set, 25'h0FD10);
    bit [39:6] line_x = line_at(2, set, 25'h0FD11);
    bit [39:0] y_addr = address(line_y, 0);
    bit [39:0] x_addr = address(line_x, 0);
    bit [31:0] value;
    longint start;
    longint y_miss;
    longint x_miss;
    longint answered = -1;
    bit [39:0] x_store = x_addr + 40'h1D;

    fresh_start();
    l2_tb.tests.settings();
    fill_delay_min = 0;
    fill_delay_max = 0;
    l2_tb.tests.clear_log();
    released_beats.delete();
    miss_cycles.delete();
    fill_cycles.delete();
    for (int port = 0; port < PORTS; port++) begin
      finished[port].delete();
    end
    recording = 1;
    fills_held = 1;
    $display("cycle %0d: row_image: slice 2, set %0d, injection into copy %0d", cycle, set, copy);

    // Arm the injection, then send the requests at their cycles
    l2_tb.tests.apb_write(REG_INJECT, {25'd0, 3'd2, 1'b0, 1'b0, copy, 1'b1});
    start = cycle;
    wait_edge(start + 1, "load of Y beat 2");
    load(0, y_addr + 40'h20);
    wait_edge(start + 6, "stores to beat 1 of Y and X");
    store(1, y_addr + 40'h11, random_beat(), 16'hBA31);
    store(2, x_addr + 40'h12, random_beat(), 16'hA447);
    wait_edge(start + 7, "load of Y beat 1");
    load(1, y_addr + 40'h1A);
    wait_edge(start + 8, "full store to Y beat 1");
    store(1, y_addr + 40'h17, random_beat());
    wait_edge(start + 10, "store of port 3 to X beat 1");
    store(3, x_store, random_beat(), 16'hF27D);

    // Return Y's beats 1 and 0 17 cycles after its miss
    wait_for_miss(line_y, y_miss);
    wait_edge(y_miss + 16, "fill of Y beat 1");
    release_fill(line_y, 4'b0010);
    wait_edge(y_miss + 17, "fill of Y beat 0");
    release_fill(line_y, 4'b0001);

    // Return X's beats 1, 0 and 2, then Y's beat 2 and X's beat 3
    wait_for_miss(line_x, x_miss);
    wait_edge(x_miss + 20, "fill of X beat 1");
    release_fill(line_x, 4'b0010);
    wait_edge(x_miss + 21, "fill of X beat 0");
    release_fill(line_x, 4'b0001);
    wait_edge(x_miss + 22, "fill of X beat 2");
    release_fill(line_x, 4'b0100);
    wait_edge(x_miss + 23, "fill of Y beat 2");
    release_fill(line_y, 4'b0100);
    wait_edge(x_miss + 24, "fill of X beat 3");
    release_fill(line_x, 4'b1000);

    // Keep Y's last beat until the store of port 3 has been answered, 49 cycles after Y's miss
    // at the earliest
    for (int waited = 0; answered < 0; waited++) begin
      foreach (finished[3][i]) begin
        if (finished[3][i].request.addr == x_store) begin
          answered = finished[3][i].answered;
        end
      end
      if (waited > 400) begin
        fail("row_image: the store of port 3 to X was not answered before Y's last fill beat");
      end
      @(negedge clk);
    end
    if (cycle < y_miss + 48) begin
      wait_edge(y_miss + 48, "fill of Y beat 3");
    end
    release_fill(line_y, 4'b1000);
    wait_quiet();
    fills_held = 0;
    released_beats.delete();
    $display("cycle %0d: row_image: misses of Y and X at +%0d and +%0d", cycle, y_miss - start,
             x_miss - start);
    $display("cycle %0d: row_image: Y beats 1 and 3 at +%0d and +%0d, X beat 3 at +%0d", cycle,
             fill_cycles[line_y][1] - start, fill_cycles[line_y][3] - start,
             fill_cycles[line_x][3] - start);
    $display("cycle %0d: row_image: store of port 3 to X answered at +%0d", cycle,
             answered - start);

    // Check that the store met the row between X's fill and Y's
    if (!(fill_cycles[line_x][3] < answered && answered < fill_cycles[line_y][3] &&
          fill_cycles[line_y][1] < fill_cycles[line_x][1])) begin
      fail("row_image: the store of port 3 did not meet Y's fill in progress");
    end
    l2_tb.tests.apb_read(REG_INJECT, value);
    if (value[0]) begin
      fail("row_image: the injection into Y's fill beat was not made");
    end

    // Read every beat of both lines from every port
    recording = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int beat = 0; beat < 4; beat++) begin
        load(port, address(line_y, beat));
        load(port, address(line_x, beat));
      end
    end
    wait_quiet();
    wait_cycles(30);
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, value);
    $display("cycle %0d: row_image: %0d corrected reports", cycle, value);
    l2_tb.tests.apb_expect(REG_ERR_FATAL, 0);
    l2_tb.tests.clear_log();
  endtask

  function automatic longint first_miss(bit [39:6] line);
    if (!miss_cycles.exists(line) || miss_cycles[line].size() == 0) begin
      return -1;
    end
    return miss_cycles[line][0];
  endfunction

  task automatic wait_for_miss(bit [39:6] line, output longint when);
    for (int waited = 0; first_miss(line) < 0; waited++) begin
      if (waited > 300) begin
        fail($sformatf("no miss sent for %h", line));
      end
      @(negedge clk);
    end
    when = first_miss(line);
  endtask

  // One parity error spread to the other copy through a repair's row image
  // X is resident in way 0 of slice 2, set 17, with a bad beat 1 in copy B. Y's fill into way 1
  // starts with beat 1, which carries an injection into copy A. A load of X's beat 1 then finds
  // the error in copy B and replays from copy A, whose row holds Y's bad byte while Y is not yet
  // valid. The repair writes that row into copy B. Lookups of the set read copy B, so Y's bad byte
  // in copy A is never reported.
  task automatic repair_row_trial();
    bit [39:6] line_x = line_at(2, 17, 25'h0FD11);
    bit [39:6] line_y = line_at(2, 17, 25'h0FD10);
    bit [31:0] value;

    fresh_start();
    l2_tb.tests.settings();
    fill_delay_min = 0;
    fill_delay_max = 0;
    l2_tb.tests.clear_log();
    released_beats.delete();
    fill_cycles.delete();
    $display("cycle %0d: row_image: repair of X's beat 1 while Y's fill is in progress", cycle);

    // Make X resident with a bad beat 1 in copy B
    load(0, address(line_x, 0));
    wait_quiet();
    l2_tb.tests.inject(2, 1, 0);
    store(0, address(line_x, 1), random_beat());
    wait_quiet();
    l2_tb.tests.wait_injected();

    // Start Y's fill with beat 1, injected into copy A
    l2_tb.tests.inject(2, 0, 0);
    fills_held = 1;
    load(1, address(line_y, 0));
    for (int waited = 0; !miss_count.exists(line_y); waited++) begin
      if (waited > 300) begin
        fail($sformatf("no miss sent for %h", line_y));
      end
      @(negedge clk);
    end
    release_fill(line_y, 4'b0010);
    l2_tb.tests.wait_injected();

    // Find X's error while Y waits for its other beats, then let the repair be written
    load(2, address(line_x, 1));
    for (int waited = 0; l2_tb.tests.total_open() > 1 || l2_tb.tests.plan_left(); waited++) begin
      if (waited > 300) begin
        fail("row_image: the load of X's beat 1 was not answered while Y's fill waited");
      end
      @(negedge clk);
    end
    wait_cycles(40);
    if (fill_cycles.exists(line_y) && fill_cycles[line_y][3] != 0) begin
      fail("row_image: Y's fill ended before the load of X's beat 1");
    end
    release_fill(line_y, 4'b1101);
    wait_quiet();
    fills_held = 0;
    released_beats.delete();

    // Read both lines from every port
    for (int port = 0; port < PORTS; port++) begin
      for (int beat = 0; beat < 4; beat++) begin
        load(port, address(line_y, beat));
        load(port, address(line_x, beat));
      end
    end
    wait_quiet();
    wait_cycles(30);
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, value);
    $display("cycle %0d: row_image: %0d corrected reports", cycle, value);
    if (value == 0) begin
      fail("row_image: the error planted in X's beat 1 was never found");
    end
    l2_tb.tests.apb_expect(REG_ERR_FATAL, 0);
    l2_tb.tests.clear_log();
  endtask

  task automatic test_row_image();
    row_image_trial(1);
    row_image_trial(0);
    repair_row_trial();
  endtask

  // Phase of the clk edges
  realtime last_edge_ns = 0.0;
  realtime clk_period_ns = 1.0;

  always @(posedge clk) begin
    clk_period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
  end

  localparam int PHASE_QUARTERS = 4;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int FIRST_OFFSET = 4;
  localparam int LAST_OFFSET = 9;

  // Quarter of the clk period in which a time falls, counted from the last rising clk edge
  function automatic int phase_quarter(realtime at);
    real since = at - last_edge_ns;
    since = since - clk_period_ns * $floor(since / clk_period_ns);
    return int'($floor(since / clk_period_ns * PHASE_QUARTERS));
  endfunction

  // LOG_CLEAR and a report in one cycle
  // Each trial plants a bad beat, writes 3 to LOG_CLEAR and offers a load of the beat a set
  // number of cycles after the pclk edge that starts the write. Each offset is tried with that
  // edge in each quarter of the clk period, because the crossing into the clk domain takes one
  // cycle more or less with the phase. Every trial must leave no entry and a count of 0, or one
  // entry and a count of 1. Early loads must give the first and late ones the second, because
  // only then did the sweep carry the report across the clear's cycle.
  task automatic test_clear_report();
    bit [39:6] lines[4];
    int offsets[$];
    int quarters[$];
    string outcomes[PHASE_QUARTERS];
    int cleared = 0;
    int kept = 0;
    int split = 0;
    int trials = 0;
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_at(5, 2 * i + 8 * $urandom_range(7) + i % 2, 25'($urandom));
      load(i, address(lines[i], i));
    end
    wait_quiet();
    l2_tb.tests.clear_log();
    for (int quarter = 0; quarter < PHASE_QUARTERS; quarter++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        offsets.push_back(offset);
        quarters.push_back(quarter);
      end
    end
    foreach (offsets[k]) begin
      bit [39:6] line = lines[k % 4];
      int beat = k % 4;
      bit [31:0] status;
      bit [31:0] corrected;
      bit [31:0] entry;
      longint start;
      real phase;

      // Plant the bad beat in the copy that the load reads
      l2_tb.tests.inject(5, line[9], 0);
      store(0, address(line, beat), random_beat());
      wait_quiet();
      wait_cycles(10);

      // Clear the log and the counters while the load's report arrives
      // The write starts at the pclk edge after the one at which it is queued.
      do begin
        @(negedge pclk);
      end while (phase_quarter($realtime + PCLK_HALF_NS) != quarters[k]);
      fork
        l2_tb.tests.apb_write(REG_LOG_CLEAR, 32'h3);
        begin
          wait (l2_tb.apb.access_open);
          start = cycle;
          phase = $realtime - last_edge_ns;
          wait_edge(start + offsets[k] - 1, "load of the bad beat");
          load(1, address(line, beat));
        end
      join
      wait_quiet();
      wait_cycles(10);

      // Expect the log and the counters on the same side of the clear
      l2_tb.tests.apb_read(REG_LOG_STATUS, status);
      l2_tb.tests.apb_read(REG_ERR_CORRECTED, corrected);
      $display("cycle %0d: clear_report: load at +%0d, phase %0.3f ns, %0d entries, %0d corrected",
               cycle, offsets[k], phase, status[3:0], corrected);
      if (status == 0 && corrected == 0) begin
        cleared++;
        outcomes[quarters[k]] = {outcomes[quarters[k]], " cleared"};
      end else if (status == 1 && corrected == 1) begin
        kept++;
        outcomes[quarters[k]] = {outcomes[quarters[k]], " kept"};
      end else begin
        $display("clear_report: ERROR: %0d entries and %0d corrected after the clear", status[3:0],
                 corrected);
        split++;
        outcomes[quarters[k]] = {outcomes[quarters[k]], " split"};
      end
      if (status == 1) begin
        l2_tb.tests.apb_read(REG_LOG, entry);
        if ((entry & ~32'h18) != {17'd0, line[9], line[8:6], line[14:9], 2'd0, 2'(beat), 1'b1})
        begin
          fail($sformatf("clear_report: LOG_0 is %h, not the report of the load", entry));
        end
      end
      trials++;
    end

    // Judge the sweep
    foreach (outcomes[quarter]) begin
      $display("clear_report: quarter %0d, loads at +%0d to +%0d:%s", quarter, FIRST_OFFSET,
               LAST_OFFSET, outcomes[quarter]);
    end
    $display("clear_report: of %0d trials, %0d cleared the report, %0d kept it, %0d split", trials,
             cleared, kept, split);
    if (split > 0) begin
      fail($sformatf("clear_report: %0d trials split the log from the counters", split));
    end
    if (cleared == 0 || kept == 0) begin
      fail("clear_report: the loads did not fall on both sides of the clear");
    end
    l2_tb.tests.clear_log();
  endtask

  // LOG_CLEAR between a report and the lost one behind it
  // Ports 0 to 3 load bad beats of slices 1 to 4 in one cycle, and port 3 loads a second bad beat
  // of slice 4 in the next. The log takes the first four reports in slice order, so slice 4's
  // first report still waits when its second arrives, and the second is counted but not logged. A
  // write to LOG_CLEAR is swept over the loads as in clear_report. Each report counted after the
  // clear must then be in the log or shown by OVERFLOW, and OVERFLOW must stand for such a report.
  // The sweep must put the clear between the reports in at least one trial. A shorter sweep then
  // writes 1, which leaves the counters at five, so that only the log is judged against itself.
  localparam int LOST_REPORTS = 5;
  localparam int LOST_FIRST_OFFSET = 3;
  localparam int LOST_LAST_OFFSET = 7;

  // Entry of a data error found by a lookup, with the way left 0
  function automatic bit [31:0] data_entry(bit [39:6] line, int beat);
    return {17'd0, line[9], line[8:6], line[14:9], 2'd0, 2'(beat), 1'b1};
  endfunction

  // Run one trial and tell on which side of the clear the reports fell
  task automatic clear_lost_trial(bit [39:6] lines[LOST_REPORTS], int beat, bit [31:0] clear,
                                  int quarter, int offset, output string side);
    bit logged[LOST_REPORTS] = '{default: 0};
    longint accepted[LOST_REPORTS];
    bit [31:0] status;
    bit [31:0] corrected;
    bit [31:0] entry;
    int entries;
    bit overflow;
    int first = LOST_REPORTS;
    int next = 0;
    int after = -1;
    int misses;
    longint start;
    real phase;

    // Plant a bad beat in each line, in the copy that its lookups read
    foreach (lines[i]) begin
      l2_tb.tests.inject(int'(lines[i][8:6]), lines[i][9], 0);
      store(0, address(lines[i], beat), random_beat());
      wait_quiet();
      l2_tb.tests.wait_injected();
    end
    wait_cycles(10);

    // Clear the log while the five lookups report
    misses = total_misses();
    for (int port = 0; port < PORTS; port++) begin
      finished[port].delete();
    end
    recording = 1;
    do begin
      @(negedge pclk);
    end while (phase_quarter($realtime + PCLK_HALF_NS) != quarter);
    fork
      l2_tb.tests.apb_write(REG_LOG_CLEAR, clear);
      begin
        wait (l2_tb.apb.access_open);
        start = cycle;
        phase = $realtime - last_edge_ns;
        wait_edge(start + offset - 1, "loads of the bad beats");
        for (int port = 0; port < PORTS; port++) begin
          load(port, address(lines[port], beat));
        end
        load(PORTS - 1, address(lines[PORTS], beat));
      end
    join
    wait_quiet();
    wait_cycles(10);
    recording = 0;

    // Check that the loads hit and met slice 4 in consecutive cycles
    foreach (lines[i]) begin
      completion_t done;
      done = finished_request(i < PORTS ? i : PORTS - 1, 0, address(lines[i], beat));
      if (done.err) begin
        fail($sformatf("clear_lost: load of %h answered with err 1", address(lines[i], beat)));
      end
      accepted[i] = done.accepted;
    end
    if (total_misses() != misses) begin
      fail("clear_lost: a load of a bad beat missed");
    end
    for (int i = 1; i < LOST_REPORTS; i++) begin
      if (accepted[i] != accepted[0] + (i / PORTS)) begin
        fail($sformatf("clear_lost: loads accepted at cycles %0d and %0d, not as planned",
                       accepted[0], accepted[i]));
      end
    end

    // Read the counters and match the entries to the loads in report order
    l2_tb.tests.apb_read(REG_LOG_STATUS, status);
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, corrected);
    l2_tb.tests.apb_expect(REG_ERR_FATAL, 0);
    entries = int'(status[3:0]);
    overflow = status[8];
    if (status[31:9] != 0 || status[7:4] != 0 || entries > LOST_REPORTS) begin
      fail($sformatf("clear_lost: LOG_STATUS is %h after %0d reports", status, LOST_REPORTS));
    end
    for (int i = 0; i < entries; i++) begin
      int match = -1;
      l2_tb.tests.apb_read(REG_LOG + 12'(4 * i), entry);
      for (int j = next; j < LOST_REPORTS && match < 0; j++) begin
        if ((entry & ~32'h18) == data_entry(lines[j], beat)) begin
          match = j;
        end
      end
      if (match < 0) begin
        fail($sformatf("clear_lost: LOG_%0d is %h, not a report of the loads in its order", i,
                       entry));
      end
      logged[match] = 1;
      if (first == LOST_REPORTS) begin
        first = match;
      end
      next = match + 1;
    end
    $display("cycle %0d: clear_lost: LOG_CLEAR %0d, loads at +%0d, phase %0.3f ns, %0d entries,%s",
             cycle, clear, offset, phase, entries,
             $sformatf(" overflow %0d, %0d corrected", overflow, corrected));

    // Find the first report taken after the clear
    // With the counters cleared they tell it. A clear of the log alone leaves them at five, and
    // then only the oldest entry tells it.
    if (clear[1]) begin
      if (corrected > LOST_REPORTS) begin
        fail($sformatf("clear_lost: %0d corrected after %0d reports", corrected, LOST_REPORTS));
      end
      after = LOST_REPORTS - int'(corrected);
    end else begin
      if (corrected != LOST_REPORTS) begin
        fail($sformatf("clear_lost: %0d corrected after %0d reports and a clear of the log alone",
                       corrected, LOST_REPORTS));
      end
      if (entries > 0) begin
        after = first;
      end
    end

    // Expect every report after the clear in the log but the lost one, and none before it
    // Each of the first four comes at least 8 cycles after its slice's last report, so it is
    // logged whenever the log takes it.
    if (after >= 0) begin
      for (int i = 0; i < LOST_REPORTS - 1; i++) begin
        if (logged[i] != (i >= after)) begin
          fail($sformatf("clear_lost: report %0d of %0d is %s the log, but it came %s the clear",
                         i + 1, LOST_REPORTS, logged[i] ? "in" : "not in",
                         i >= after ? "after" : "before"));
        end
      end
      if (logged[LOST_REPORTS - 1] && after > LOST_REPORTS - 1) begin
        fail("clear_lost: slice 4's second report is in the log, but it came before the clear");
      end
    end
    if (logged[LOST_REPORTS - 1] && logged[LOST_REPORTS - 2]) begin
      fail("clear_lost: both reports of slice 4 are in the log, though the second met the first");
    end

    // Expect OVERFLOW exactly when a report after the clear is missing from the log
    if (after >= 0 && overflow != (LOST_REPORTS - after > entries)) begin
      fail($sformatf("clear_lost: OVERFLOW is %0d with %0d entries and %0d reports after the clear",
                     overflow, entries, LOST_REPORTS - after));
    end

    // Name the side
    if (entries == 0 && (after == LOST_REPORTS || (after < 0 && !overflow))) begin
      side = "cleared";
    end else if (after == 0) begin
      side = "kept";
    end else begin
      side = "between";
    end
    l2_tb.tests.apb_write(REG_LOG_CLEAR, 32'h3);
  endtask

  // Sweep the write over the loads for one value of LOG_CLEAR
  task automatic clear_lost_sweep(bit [39:6] lines[LOST_REPORTS], bit [31:0] clear,
                                  int first_offset, int last_offset);
    string outcomes[PHASE_QUARTERS];
    int counts[string];
    int trial = 0;
    for (int quarter = 0; quarter < PHASE_QUARTERS; quarter++) begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        string side;
        clear_lost_trial(lines, trial % 4, clear, quarter, offset, side);
        outcomes[quarter] = {outcomes[quarter], " ", side};
        counts[side] = counts.exists(side) ? counts[side] + 1 : 1;
        trial++;
      end
    end

    // Judge the sweep
    foreach (outcomes[quarter]) begin
      $display("clear_lost: LOG_CLEAR %0d, quarter %0d, loads at +%0d to +%0d:%s", clear, quarter,
               first_offset, last_offset, outcomes[quarter]);
    end
    foreach (counts[side]) begin
      $display("clear_lost: LOG_CLEAR %0d, %0d of %0d trials %s", clear, counts[side], trial, side);
    end
    if (!counts.exists("cleared") || !counts.exists("kept")) begin
      fail($sformatf("clear_lost: LOG_CLEAR %0d: the loads did not fall on both sides of the clear",
                     clear));
    end
    if (clear[1] && !counts.exists("between")) begin
      fail("clear_lost: no trial put the clear between the lost report and the ones before it");
    end
  endtask

  task automatic test_clear_lost();
    bit [39:6] lines[LOST_REPORTS];

    // Pick a line in each of slices 1 to 4 and a second one in slice 4, on alternate copies
    for (int i = 0; i < LOST_REPORTS; i++) begin
      lines[i] = line_at(i < PORTS ? i + 1 : PORTS, 2 * $urandom_range(31) + i % 2,
                         25'($urandom));
      load(i % PORTS, address(lines[i], 0));
    end
    wait_quiet();
    wait_cycles(30);
    l2_tb.tests.clear_log();

    clear_lost_sweep(lines, 32'h3, LOST_FIRST_OFFSET, LOST_LAST_OFFSET);
    clear_lost_sweep(lines, 32'h1, LOST_FIRST_OFFSET + 1, LOST_LAST_OFFSET - 1);
    l2_tb.tests.clear_log();
  endtask

  // Rate of one slice fed by one port
  // Every line of slice 1 is resident, and port 0 offers the slice a request that hits every
  // cycle while no other port sends anything. The burst is the run of requests accepted one a
  // cycle from the first one, and the rate counts the requests accepted in the window.
  localparam int RATE_SLICE = 1;
  localparam int RATE_WINDOW = 4000;
  localparam int RATE_SETTLE = 200;

  function automatic int total_misses();
    int total = 0;
    foreach (miss_count[line]) begin
      total += miss_count[line];
    end
    return total;
  endfunction

  task automatic measure_slice(string name, bit write, bit partial, bit [39:6] lines[$]);
    longint first;
    longint last;
    longint previous;
    int burst = 0;
    bit bursting = 1;
    int misses = total_misses();
    real rate;

    // Keep two requests planned ahead of the port
    for (int elapsed = 0; elapsed < RATE_SETTLE + RATE_WINDOW; elapsed++) begin
      while (plan[0].size() < 2) begin
        bit [39:0] addr = address(lines[$urandom_range(lines.size() - 1)], $urandom_range(3));
        if (!write) begin
          load(0, addr);
        end else if (partial) begin
          store(0, addr, random_beat(), 16'($urandom) & 16'h7FFE | 16'h0100);
        end else begin
          store(0, addr, random_beat());
        end
      end
      previous = accepted_count[0];
      @(negedge clk);
      if (accepted_count[0] > 0 && bursting) begin
        if (accepted_count[0] > previous) begin
          burst++;
        end else if (burst > 0) begin
          bursting = 0;
        end
      end
      if (elapsed == RATE_SETTLE - 1) begin
        first = accepted_count[0];
      end
    end
    last = accepted_count[0];
    plan[0].delete();
    wait_quiet();
    wait_cycles(50);
    if (total_misses() != misses) begin
      fail($sformatf("slice_rate: %s missed, so the slice was not fully resident", name));
    end
    rate = real'(last - first) / real'(RATE_WINDOW);
    $display("FIGURE slice_%s_rate %0.3f", name, rate);
    $display("FIGURE slice_%s_burst %0d", name, burst);
  endtask

  task automatic test_slice_rate();
    bit [39:6] lines[$];
    fresh_start();
    l2_tb.tests.settings();
    fill_delay_min = 0;
    fill_delay_max = 0;

    // Fill every way of every set of the slice
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        lines.push_back(line_at(RATE_SLICE, set, 25'($urandom)));
        load(way, address(lines[$], $urandom_range(3)));
      end
    end
    wait_quiet(20000);
    $display("cycle %0d: slice_rate: %0d lines of slice %0d resident", cycle, lines.size(),
             RATE_SLICE);
    for (int port = 0; port < PORTS; port++) begin
      accepted_count[port] = 0;
    end

    measure_slice("full_store", 1, 0, lines);
    accepted_count[0] = 0;
    measure_slice("partial_store", 1, 1, lines);
    accepted_count[0] = 0;
    measure_slice("load", 0, 0, lines);
  endtask

endmodule
