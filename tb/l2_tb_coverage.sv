// Niter-L2 replacement, repair and error log runs
`timescale 1ns / 1ps

module l2_tb_coverage (
  input logic clk
);

  import l2_tb_pkg::*;

  localparam int SETS = 64;

  typedef int int_list_t[$];

  // Expected contents of every set of the slice under test
  int slice_under_test;
  bit [39:6] way_line[SETS][4];
  bit way_valid[SETS][4];
  bit [2:0] tree[SETS];

  // Lines whose evict started since they were last checked
  bit [39:6] evicted[$];

  always @(posedge clk) begin
    if (l2_tb.rst_n && l2_tb.mem_evict_valid && l2_tb.mem_evict_ready &&
        l2_tb.mem_evict_beat == 2'd0) begin
      evicted.push_back(l2_tb.mem_evict_addr);
    end
  end

  // Steps shared with the other runs

  function automatic bit [39:6] line_at(int slice, int set, bit [24:0] tag);
    return l2_tb.tests.line_at(slice, set, tag);
  endfunction

  function automatic bit [39:6] new_line(int set);
    return line_at(slice_under_test, set, 25'($urandom));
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

  // Wait for every response while fills may be held
  task automatic wait_answered();
    for (int waited = 0; l2_tb.tests.total_open() > 0 || l2_tb.tests.plan_left(); waited++) begin
      if (waited > 400) begin
        fail("requests not answered while fills were held");
      end
      @(posedge clk);
    end
  endtask

  // Wait until the memory agent has taken the miss of a line, and so the evict ahead of it
  task automatic wait_miss(bit [39:6] line);
    for (int waited = 0; !miss_count.exists(line); waited++) begin
      if (waited > 400) begin
        fail($sformatf("no miss sent for %h", line));
      end
      @(posedge clk);
    end
  endtask

  // Pseudo-LRU tree of one set

  function automatic int tree_way(int set);
    if (tree[set][0]) begin
      return tree[set][2] ? 3 : 2;
    end
    return tree[set][1] ? 1 : 0;
  endfunction

  function automatic void touch(int set, int way);
    if (way >= 2) begin
      tree[set][0] = 1'b0;
      tree[set][2] = way == 2;
    end else begin
      tree[set][0] = 1'b1;
      tree[set][1] = way == 0;
    end
  endfunction

  // Choose among the ways that no open miss holds
  function automatic int victim(int set, bit held[4]);
    for (int way = 0; way < 4; way++) begin
      if (!held[way] && !way_valid[set][way]) begin
        return way;
      end
    end
    if (!held[tree_way(set)]) begin
      return tree_way(set);
    end
    for (int way = 0; way < 4; way++) begin
      if (!held[way]) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic void place(int set, int way, bit [39:6] line);
    way_line[set][way] = line;
    way_valid[set][way] = 1;
    touch(set, way);
  endfunction

  function automatic string way_text(int set);
    string text = "";
    for (int way = 0; way < 4; way++) begin
      text = {text, way_valid[set][way] ? $sformatf(" %0d:%h", way, way_line[set][way]) :
              $sformatf(" %0d:-", way)};
    end
    return $sformatf("set %0d ways%s, tree %b", set, text, tree[set]);
  endfunction

  // Check and take the evicts of one set
  function automatic void expect_evicts(int set, bit [39:6] expected[$], string step);
    bit [39:6] seen[$];
    bit [39:6] others[$];
    foreach (evicted[i]) begin
      if (int'(evicted[i][8:6]) == slice_under_test && int'(evicted[i][14:9]) == set) begin
        seen.push_back(evicted[i]);
      end else begin
        others.push_back(evicted[i]);
      end
    end
    evicted = others;
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d evicts, expected %0d (%s)", step, seen.size(), expected.size(),
                     way_text(set)));
    end
    foreach (expected[i]) begin
      if (seen[i] != expected[i]) begin
        fail($sformatf("%s: evict of %h, expected %h (%s)", step, seen[i], expected[i],
                       way_text(set)));
      end
    end
  endfunction

  function automatic void forget_sets();
    evicted.delete();
    foreach (tree[set]) begin
      tree[set] = '0;
      way_valid[set] = '{default: 0};
    end
  endfunction

  // Steps on one set

  // Store to a missing line, which takes the victim way and leaves the line dirty. The store is
  // answered before its miss goes out, so a load behind it on the same port waits for the fill.
  function automatic int start_miss(int set, bit held[4], bit [39:6] line,
                                    output bit [39:6] expected[$]);
    int port = $urandom_range(3);
    int beat = $urandom_range(3);
    int way = victim(set, held);
    expected.delete();
    if (way_valid[set][way]) begin
      expected.push_back(way_line[set][way]);
    end
    store(port, address(line, beat), random_beat(), 16'($urandom) | 16'h8001);
    load(port, address(line, beat));
    return way;
  endfunction

  function automatic void start_hit(int set, int way);
    if (chance(50)) begin
      load($urandom_range(3), address(way_line[set][way], $urandom_range(3)));
    end else begin
      store($urandom_range(3), address(way_line[set][way], $urandom_range(3)), random_beat(),
            16'($urandom));
    end
  endfunction

  task automatic hit_step(int set, int way);
    bit [39:6] none[$];
    start_hit(set, way);
    wait_answered();
    expect_evicts(set, none, $sformatf("hit on way %0d", way));
    touch(set, way);
  endtask

  // Every set of the slice at once, one step a set in each round: four misses to fill the set,
  // then hits and misses in the order that the pattern gives
  task automatic sweep_sets(string pattern);
    bit none[4] = '{default: 0};
    bit [39:6] expected[SETS][$];
    bit [39:6] lines[SETS];
    int ways[SETS];
    bit hits[SETS];
    for (int round = 0; round < pattern.len(); round++) begin
      foreach (lines[set]) begin
        hits[set] = pattern.getc(round) == "h";
        if (hits[set]) begin
          ways[set] = $urandom_range(3);
          expected[set].delete();
          start_hit(set, ways[set]);
        end else begin
          lines[set] = new_line(set);
          ways[set] = start_miss(set, none, lines[set], expected[set]);
        end
      end
      wait_quiet(8000);
      $display("cycle %0d: replacement round %0d checked", cycle, round);
      foreach (lines[set]) begin
        expect_evicts(set, expected[set], $sformatf("round %0d, %s way %0d", round,
                                                    hits[set] ? "hit on" : "miss into",
                                                    ways[set]));
        if (hits[set]) begin
          touch(set, ways[set]);
        end else begin
          place(set, ways[set], lines[set]);
        end
      end
    end
  endtask

  // Miss, then hit the held way's partner and a way of the other pair, so that the tree points
  // at the held way when the next miss comes
  task automatic held_miss_step(int set, int trial);
    bit none[4] = '{default: 0};
    bit held[4] = '{default: 0};
    bit [39:6] expected[$];
    bit [39:6] line;
    int way;
    int first_way;
    fills_held = 1;
    line = new_line(set);
    first_way = victim(set, none);
    expected = '{way_line[set][first_way]};
    store(trial % PORTS, address(line, 0), random_beat());
    wait_miss(line);
    expect_evicts(set, expected, $sformatf("held miss of %h into way %0d", line, first_way));
    place(set, first_way, line);
    held[first_way] = 1;

    hit_step(set, first_way ^ 1);
    hit_step(set, (first_way ^ 2) ^ (trial % 2));

    line = new_line(set);
    way = victim(set, held);
    expected = '{way_line[set][way]};
    store((trial + 1) % PORTS, address(line, 1), random_beat());
    wait_miss(line);
    expect_evicts(set, expected, $sformatf("miss of %h beside held way %0d, into way %0d", line,
                                           first_way, way));
    place(set, way, line);
    fills_held = 0;
    wait_quiet();

    // Load both new lines, one after the other, so that their misses have closed
    hit_step(set, first_way);
    hit_step(set, way);
  endtask

  // Open four misses in one set, then a fifth that must wait for one of their fills
  task automatic every_way_held(int set);
    bit held[4] = '{default: 0};
    bit [39:6] expected[$];
    bit [39:6] line;
    int way;
    fills_held = 1;
    for (int i = 0; i < 4; i++) begin
      line = new_line(set);
      way = victim(set, held);
      expected = '{way_line[set][way]};
      store(i, address(line, i), random_beat());
      wait_miss(line);
      expect_evicts(set, expected, $sformatf("miss %0d of %h into way %0d", i, line, way));
      place(set, way, line);
      held[way] = 1;
    end

    line = new_line(set);
    store(0, address(line, 2), random_beat());
    load(0, address(line, 2));
    wait_cycles(150);
    if (miss_count.exists(line) || evicted.size() != 0) begin
      fail($sformatf("a fifth miss of %h went out while four misses held every way", line));
    end

    // Release the fills, which free the ways in any order
    fills_held = 0;
    wait_quiet();
    way = -1;
    for (int i = 0; i < 4; i++) begin
      if (evicted.size() == 1 && evicted[0] == way_line[set][i]) begin
        way = i;
      end
    end
    if (way < 0) begin
      fail($sformatf("the fifth miss of %h evicted %0d lines%s, not one line of the %s", line,
                     evicted.size(), evicted.size() > 0 ? $sformatf(" (%h)", evicted[0]) : "",
                     way_text(set)));
    end
    evicted.delete();
    place(set, way, line);
  endtask

  // Victim order in every set of a slice
  task automatic test_replacement();
    int set;
    slice_under_test = 0;
    $display("replacement: all sets of slice %0d from reset", slice_under_test);
    l2_tb.tests.core_reset();
    l2_tb.tests.wait_core_ready();
    forget_sets();
    fill_delay_min = 2;
    fill_delay_max = 8;
    sweep_sets("mmmmhhm");
    l2_tb.tests.settings();

    // Point the tree at a way that an open miss holds, then hold all four ways
    set = $urandom_range(SETS - 1);
    $display("replacement: set %0d, tree pointing at a way held by a miss", set);
    for (int trial = 0; trial < 4; trial++) begin
      held_miss_step(set, trial);
    end
    $display("replacement: set %0d, every way held by a miss", set);
    every_way_held(set);
  endtask

  // Repair queue filled deep
  // Half the bad rows are found by stores to another way of the row, whose repairs wait for the
  // store, and half by loads, whose repairs are the only writes that mend them.
  task automatic test_repair_depth();
    bit [39:6] bad[$];
    bit [39:6] partner[$];
    bit [39:6] busy[$];
    bit [31:0] counted;
    bit [31:0] recounted;
    bit [31:0] entry;
    bit [31:0] status;
    bit refound[int];
    int count = 16;
    l2_tb.tests.spread_pool(count + 16, 0, 1, 0);
    bad = pool[0:count - 1];
    busy = pool[count:$];
    foreach (bad[i]) begin
      partner.push_back(line_at(0, int'(bad[i][14:9]), 25'($urandom)));
      pool.push_back(partner[i]);
    end
    l2_tb.tests.warm_pool();
    l2_tb.tests.clear_log();
    $display("cycle %0d: repair_depth: %0d lines resident", cycle, pool.size());

    // Plant bad beats in copy A
    // Each injection is made by its store's drain long before the next INJECT write arrives.
    foreach (bad[i]) begin
      l2_tb.tests.inject(0, 0, 0);
      store(0, address(bad[i], i % 4), random_beat());
      wait_quiet();
    end
    l2_tb.tests.wait_injected();
    $display("cycle %0d: repair_depth: %0d bad beats planted", cycle, bad.size());

    // Find them together while loads to other sets keep copy A busy
    pool = busy;
    store_percent = 0;
    l2_tb.tests.traffic(1);
    wait_cycles(30);
    foreach (bad[i]) begin
      if (i < count / 2) begin
        store(i % PORTS, address(partner[i], i % 4), random_beat());
      end else begin
        load(i % PORTS, address(bad[i], i % 4));
      end
    end
    wait_cycles(80);

    // Store over every other bad beat while its repair waits, which drops the repair
    foreach (bad[i]) begin
      if (i % 2 == 1) begin
        store(i % PORTS, address(bad[i], i % 4), random_beat(), 16'($urandom));
      end
    end
    wait_cycles(150);
    l2_tb.tests.traffic(0);
    wait_quiet();
    wait_cycles(60);
    store_percent = 40;

    // Read back all bad lines, once the repairs have been written
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, counted);
    $display("cycle %0d: repair_depth: %0d reports, reading back", cycle, counted);
    if (counted < count || counted > count + count / 2) begin
      fail($sformatf("%0d reports for %0d bad beats and %0d stores over them", counted, count,
                     count / 2));
    end

    // A beat that a load found and no store covered is mended only by its repair, and a repair
    // that finds the repair queue full is not queued, so the first read back may find such a beat
    // once more. It must find no other beat, and the second read back must find none.
    l2_tb.tests.clear_log();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (bad[i]) begin
        for (int beat = 0; beat < 4; beat++) begin
          load((i + beat) % PORTS, address(bad[i], beat));
        end
      end
      wait_quiet();
      wait_cycles(40);
      l2_tb.tests.apb_read(REG_ERR_CORRECTED, recounted);
      $display("cycle %0d: repair_depth: read back %0d, %0d reports", cycle, pass, recounted);
      if (pass == 1 && recounted != refound.size()) begin
        fail($sformatf("%0d reports in the second read back", recounted - refound.size()));
      end
      if (pass == 1) begin
        break;
      end

      // Match each report to a load-found beat that no store covered
      l2_tb.tests.apb_read(REG_LOG_STATUS, status);
      if (status != recounted) begin
        fail($sformatf("LOG_STATUS is %h after %0d reports in the read back", status, recounted));
      end
      for (int k = 0; k < int'(recounted); k++) begin
        int match = -1;
        l2_tb.tests.apb_read(REG_LOG + 12'(4 * k), entry);
        foreach (bad[i]) begin
          if (i >= count / 2 && i % 2 == 0 && !refound.exists(i) &&
              entry == {15'd0, 3'b000, 3'd0, 6'(bad[i][14:9]), entry[4:3], 2'(i % 4), 1'b1}) begin
            match = i;
          end
        end
        if (match < 0) begin
          fail($sformatf("LOG_%0d is %h in the read back, which no full repair queue explains", k,
                         entry));
        end
        refound[match] = 1;
      end
    end
    counted = recounted;

    // Find one more bad beat from an idle slice, with a load that hits the partner's good way
    // The load is answered at once and goes back only to read copy B for the repair.
    $display("cycle %0d: repair_depth: a load beside a bad beat", cycle);
    l2_tb.tests.inject(0, 0, 0);
    store(0, address(bad[0], 0), random_beat());
    wait_quiet();
    l2_tb.tests.wait_injected();
    load(1, address(partner[0], 0));
    wait_quiet();
    wait_cycles(40);
    for (int beat = 0; beat < 4; beat++) begin
      load(beat, address(bad[0], beat));
      load(beat, address(partner[0], beat));
    end
    wait_quiet();
    wait_cycles(40);
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, recounted);
    if (recounted != counted + 1) begin
      fail($sformatf("%0d reports for one bad beat found beside its row", recounted - counted));
    end
    l2_tb.tests.clear_log();
  endtask

  // Beat with a parity byte of zero and a one in each parity group
  function automatic bit [127:0] planted_beat();
    bit [127:0] value = random_beat();
    for (int group = 0; group < 8; group++) begin
      value[16 * group + 1] = 1'b1;
      value[16 * group + 15] = ^value[16 * group +: 15];
    end
    return value;
  endfunction

  // Five repairs queued at once in every slice
  // Four bad rows of copy A are found by stores to their second way while loads keep copy B busy.
  // The stores cannot drain into copy B, so the repairs of their rows wait in the queue, and copy
  // B's write register holds a drain. A load then finds a bad row of copy B, whose repair has to
  // wait for that register and is the only write that can mend the row. The queue never fills,
  // so every repair must be written once the traffic stops.
  task automatic test_repair_burst();
    localparam int HELD = 4;
    bit [39:6] bad[SLICES][$];
    bit [39:6] partner[SLICES][$];
    bit [39:6] busy[SLICES][$];
    bit [31:0] found;
    bit [31:0] recounted;

    // Take fresh sets, so that each bad line lands in way 0 and its partner in way 1
    for (int slice = 0; slice < SLICES; slice++) begin
      int sets[2][$];
      for (int set = 0; set < SETS; set++) begin
        if (l2_tb.tests.review.untouched(slice, set)) begin
          sets[set % 2].push_back(set);
        end
      end
      if (sets[0].size() < HELD || sets[1].size() < 17) begin
        fail($sformatf("repair_burst: too few fresh sets in slice %0d", slice));
      end
      sets[0].shuffle();
      sets[1].shuffle();
      for (int i = 0; i <= HELD; i++) begin
        int set = i < HELD ? sets[0][i] : sets[1][0];
        bad[slice].push_back(line_at(slice, set, 25'($urandom)));
        partner[slice].push_back(line_at(slice, set, 25'($urandom)));
      end
      for (int i = 1; i <= 16; i++) begin
        busy[slice].push_back(line_at(slice, sets[1][i], 25'($urandom)));
      end
    end
    pool.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      pool = {pool, bad[slice]};
    end
    l2_tb.tests.warm_pool();
    pool.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      pool = {pool, partner[slice], busy[slice]};
    end
    l2_tb.tests.warm_pool();

    // Plant the bad beats, with data that lets a wrong data or parity bit of a repair show
    $display("cycle %0d: repair_burst: planting %0d bad beats in each slice", cycle, HELD + 1);
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (bad[slice][i]) begin
        l2_tb.tests.inject(slice, i == HELD, 0);
        store(0, address(bad[slice][i], i % 4), planted_beat());
        wait_quiet();
      end
    end
    l2_tb.tests.wait_injected();
    l2_tb.tests.clear_log();

    // Find four rows with stores and the fifth with a load, one slice at a time
    store_percent = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("cycle %0d: repair_burst: slice %0d", cycle, slice);
      pool = busy[slice];
      l2_tb.tests.traffic(1, 1, 3);
      wait_cycles(20);
      for (int i = 0; i < HELD; i++) begin
        store(0, address(partner[slice][i], i), random_beat(), 16'hFFFF, 2);
      end
      load(0, address(bad[slice][HELD], 0), 20);
      wait_cycles(100);
      l2_tb.tests.traffic(0);
      wait_quiet();
    end
    store_percent = 40;
    wait_cycles(40);

    // Expect one report for each bad row, then a clean read back
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, found);
    $display("cycle %0d: repair_burst: %0d reports, reading back", cycle, found);
    if (found != SLICES * (HELD + 1)) begin
      fail($sformatf("%0d reports for %0d bad beats", found, SLICES * (HELD + 1)));
    end
    l2_tb.tests.clear_log();
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (bad[slice][i]) begin
        load((slice + i) % PORTS, address(bad[slice][i], i % 4));
        load((slice + i + 1) % PORTS, address(partner[slice][i], i % 4));
      end
    end
    wait_quiet();
    wait_cycles(40);
    l2_tb.tests.apb_read(REG_ERR_CORRECTED, recounted);
    if (recounted != 0) begin
      fail($sformatf("%0d reports in the read back, so an accepted repair was not written",
                     recounted));
    end
    l2_tb.tests.clear_log();
  endtask

  // Order of the error log when several slices report together
  // The lookup pipeline is the same in every slice, so lookups that start together report in
  // the same cycle, and one started a cycle later reports a cycle later.
  task automatic test_log_order();
    int slices[2][4] = '{'{7, 6, 5, 4}, '{0, 2, 1, -1}};
    int gaps[2][4] = '{'{0, 0, 0, 0}, '{0, 0, 1, 0}};
    int order[2][4] = '{'{3, 2, 1, 0}, '{0, 1, 2, -1}};
    l2_tb.tests.clear_log();
    for (int round = 0; round < 2; round++) begin
      bit [39:6] lines[$];
      $display("cycle %0d: log_order: round %0d", cycle, round);

      // Make the lines resident, then plant a bad beat in the copy that each one's lookup reads
      for (int k = 0; k < 4 && slices[round][k] >= 0; k++) begin
        lines.push_back(line_at(slices[round][k], $urandom_range(63), 25'($urandom)));
        load(k, address(lines[k], k));
      end
      wait_quiet();
      foreach (lines[k]) begin
        l2_tb.tests.inject(slices[round][k], lines[k][9], 0);
        store(k, address(lines[k], k), random_beat());
        wait_quiet();
      end
      l2_tb.tests.wait_injected();

      // Start the lookups together, or a cycle apart
      foreach (lines[k]) begin
        load(k, address(lines[k], k), gaps[round][k]);
      end
      wait_quiet();
      wait_cycles(30);
      check_order(lines, '{0, 1, 2, 3}, order_of(order[round], lines.size()));
      l2_tb.tests.clear_log();
    end

    // One row reports a cycle ahead of the other, so that the log still holds three reports of
    // the first row when the second row's four arrive
    for (int round = 0; round < 2; round++) begin
      int first_row = round == 0 ? 4 : 0;
      bit [39:6] lines[$];
      int beats[$];
      $display("cycle %0d: log_order: slices %0d to %0d a cycle ahead of the other row", cycle,
               first_row, first_row + 3);
      for (int k = 0; k < 2 * PORTS; k++) begin
        lines.push_back(line_at((first_row + k) % SLICES, $urandom_range(63), 25'($urandom)));
        beats.push_back($urandom_range(3));
        load(k % PORTS, address(lines[k], beats[k]));
      end
      wait_quiet();
      foreach (lines[k]) begin
        l2_tb.tests.inject(int'(lines[k][8:6]), lines[k][9], 0);
        store(k % PORTS, address(lines[k], beats[k]), random_beat());
        wait_quiet();
      end
      l2_tb.tests.wait_injected();

      // Each port looks up a slice of the first row, then one of the second on the next cycle
      foreach (lines[k]) begin
        load(k % PORTS, address(lines[k], beats[k]));
      end
      wait_quiet();
      wait_cycles(30);
      check_order(lines, beats, '{0, 1, 2, 3, 4, 5, 6, 7});
      l2_tb.tests.clear_log();
    end
  endtask

  function automatic int_list_t order_of(int order[4], int count);
    int_list_t list;
    for (int i = 0; i < count; i++) begin
      list.push_back(order[i]);
    end
    return list;
  endfunction

  // Check that the log holds one data report for each line, in the given order
  task automatic check_order(bit [39:6] lines[$], int_list_t beats, int_list_t order);
    bit [31:0] status;
    bit [31:0] entry;
    bit [31:0] expected;
    l2_tb.tests.apb_read(REG_LOG_STATUS, status);
    if (status != order.size()) begin
      fail($sformatf("LOG_STATUS is %h after %0d reports", status, order.size()));
    end
    foreach (order[i]) begin
      bit [39:6] line = lines[order[i]];
      expected = {15'd0, 1'b0, 1'b0, line[9], line[8:6], line[14:9], 2'd0, 2'(beats[order[i]]),
                  1'b1};
      l2_tb.tests.apb_read(REG_LOG + 12'(4 * i), entry);
      if ((entry & ~32'h18) != expected) begin
        fail($sformatf("LOG_%0d is %h, expected the report of slice %0d (%h, way aside)", i, entry,
                       line[8:6], expected));
      end
    end
  endtask

endmodule
