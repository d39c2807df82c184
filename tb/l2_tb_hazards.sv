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

  // Probes

  // Requests that slice 3 put into its return queue, each as port * IDS + id
  int returned_requests[int];

  always @(posedge clk) begin
    if (l2_tb.rst_n && l2_tb.dut.u_slice3.u_request_queue.u_return_queue.push) begin
      automatic int key = int'(l2_tb.dut.u_slice3.u_request_queue.return_request.port) * IDS +
                          int'(l2_tb.dut.u_slice3.u_request_queue.return_request.id);
      returned_requests[key] = 1;
    end
  end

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
    bit parked;
    bit refilled;

    fresh_start();
    l2_tb.tests.settings();
    fill_delay_min = 0;
    fill_delay_max = 0;
    released_beats.delete();
    returned_requests.delete();
    miss_cycles.delete();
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
    parked = returned_requests.exists(1 * IDS + pair_load.id);
    refilled = missed_between(ways[0], pair_load.accepted,
                              pair_load.answered > pair_store.answered ? pair_load.answered :
                              pair_store.answered);
    met = parked && refilled;
    $display("cycle %0d: port_order: load accepted at +%0d, answered at +%0d", cycle,
             pair_load.accepted - start, pair_load.answered - start);
    $display("cycle %0d: port_order: store accepted at +%0d, answered at +%0d", cycle,
             pair_store.accepted - start, pair_store.answered - start);
    $display("cycle %0d: port_order: load sent back to wait %0d, line filled again %0d", cycle,
             parked, refilled);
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
    $display("port_order: %0d of %0d trials parked the load and filled its line again", met_count,
             trials);
    if (met_count == 0) begin
      fail("port_order: no trial parked the load in the return queue while its line was refilled");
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
    longint late = 0;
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
    late = done[0].answered > done[1].answered ? done[0].answered : done[1].answered;
    met = returned_requests.exists(pair_port * IDS + done[0].id) &&
          missed_between(lines[0], done[0].accepted, late);
  endtask

  task automatic test_port_order_random();
    int met_count = 0;
    int sets[$];
    for (int set = 0; set < 64; set++) begin
      sets.push_back(set);
    end
    sets.shuffle();
    l2_tb.tests.settings();
    returned_requests.delete();
    miss_cycles.delete();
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
      fail("port_order_random: fewer than two rounds met a refill of the pair's line");
    end
  endtask

endmodule
