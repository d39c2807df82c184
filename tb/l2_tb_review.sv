// Niter-L2 runs on copies, victims and evict order
`timescale 1ns / 1ps

module l2_tb_review (
  input logic clk
);

  import l2_tb_pkg::*;

  localparam real LOADS_PER_CYCLE_LIMIT = 3.96;
  localparam int LOADS_WINDOW = 4000;
  localparam int STORES_WINDOW = 4000;

  // Shared steps of the test sequences

  function automatic bit [39:6] line_at(int slice, int set, bit [24:0] tag);
    return l2_tb.tests.line_at(slice, set, tag);
  endfunction

  function automatic bit [39:0] address(bit [39:6] line, int beat);
    return l2_tb.tests.address(line, beat);
  endfunction

  function automatic bit [24:0] random_tag();
    return 25'($urandom);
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

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    l2_tb.tests.apb_read(addr, data);
  endtask

  task automatic clear_log();
    l2_tb.tests.clear_log();
  endtask

  // Fill ways 0 to 3 of one set in order
  // Each miss takes the lowest invalid way, so the lines must miss one at a time.
  task automatic fill_ways(bit [39:6] lines[$], int beat = 0);
    foreach (lines[i]) begin
      load(i % PORTS, address(lines[i], beat));
      wait_quiet();
    end
  endtask

  // Check that no line of a set was requested since the last core reset
  function automatic bit untouched(int slice, int set);
    foreach (requested_lines[line]) begin
      if (int'(line[8:6]) == slice && int'(line[14:9]) == set) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Give an untouched set's lines and a busy pool of the same copy
  // In an untouched set every way is invalid and the tree is at reset, so the ways and the
  // victims of the set's misses follow from the replacement order alone.
  function automatic void pick_set(int slice, bit copy, int count, output int set,
                                   output bit [39:6] lines[$]);
    int tries = 0;
    do begin
      set = 2 * $urandom_range(31) + int'(copy);
      tries++;
    end while (!untouched(slice, set) && tries < 200);
    if (tries == 200) begin
      fail($sformatf("no untouched set left in copy %0d of slice %0d", copy, slice));
    end
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(line_at(slice, set, random_tag()));
    end
    l2_tb.tests.spread_pool(12, slice, 1, int'(copy), set);
  endfunction

  task automatic expect_no_fatal(string where);
    bit [31:0] fatal;
    read_register(REG_ERR_FATAL, fatal);
    if (fatal != 0) begin
      fail($sformatf("%s: %0d fatal reports", where, fatal));
    end
  endtask

  // Compare the copy that lookups of the set do not read
  // A tag error planted in the copy that is read forces the load to replay from the other copy,
  // which then supplies the data and is checked itself. The tag error rides on a store drain to
  // another beat, so the row under test is not rewritten.
  task automatic check_other_copy(bit [39:6] line, int beat);
    bit [31:0] earlier;
    bit [31:0] corrected;
    int slice = int'(line[8:6]);
    bit copy = line[9];
    int carrier = (beat + 1 + $urandom_range(2)) % 4;
    read_register(REG_ERR_CORRECTED, earlier);
    l2_tb.tests.inject(slice, copy, 1);
    store(0, address(line, carrier), random_beat(), 16'(1 << $urandom_range(15)));
    wait_quiet();
    l2_tb.tests.wait_injected();
    load(1 + $urandom_range(2), address(line, beat));
    wait_quiet();
    wait_cycles(30);
    read_register(REG_ERR_CORRECTED, corrected);
    if (corrected == earlier) begin
      fail($sformatf("tag error planted in copy %0d for line %h was not found", copy, line));
    end
    expect_no_fatal($sformatf("replay of line %h beat %0d from copy %0d", line, beat, !copy));
  endtask

  // Read back every beat of some lines
  task automatic read_back(bit [39:6] lines[$]);
    foreach (lines[i]) begin
      for (int beat = 0; beat < 4; beat++) begin
        load((i + beat) % PORTS, address(lines[i], beat));
      end
    end
    wait_quiet();
  endtask

  // Power-up with random array contents
  task automatic test_power_up_parity();
    bit [39:6] lines[$];
    bit [31:0] corrected;
    if (!$test$plusargs("sram_random")) begin
      fail("power_up_parity needs +sram_random, or the arrays start at zero with good parity");
    end

    $display("power_up_parity: first loads of both copies in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int copy = 0; copy < 2; copy++) begin
        int set = 2 * $urandom_range(31) + copy;
        for (int i = 0; i < 6; i++) begin
          lines.push_back(line_at(slice, set, random_tag()));
        end
      end
    end
    foreach (lines[i]) begin
      load(i % PORTS, address(lines[i], $urandom_range(3)));
    end
    wait_quiet();
    read_register(REG_ERR_CORRECTED, corrected);
    $display("power_up_parity: %0d lines loaded, %0d reports", lines.size(), corrected);

    $display("power_up_parity: stores, partial stores and replacements");
    pool = lines;
    store_percent = 40;
    partial_percent = 40;
    l2_tb.tests.settings(90, 10);
    evict_ready_percent = 70;
    l2_tb.tests.traffic(1);
    wait_cycles(1500);
    l2_tb.tests.traffic(0);
    wait_quiet();
    l2_tb.tests.settings();
    partial_percent = 10;

    $display("power_up_parity: reading back %0d lines", pool.size());
    read_back(pool);
    wait_cycles(30);
    read_register(REG_ERR_CORRECTED, corrected);
    if (corrected != 0) begin
      fail($sformatf("%0d parity reports after power-up with no upset", corrected));
    end
    expect_no_fatal("power_up_parity");
  endtask

  // One bad way in each copy of a row
  // Fills write each copy's own row and change only their way's byte, so two injected fills
  // leave way 1 bad in the copy that is not read and way 3 bad in the copy that is read.
  task automatic split_row(int slice, bit copy, output bit [39:6] lines[$]);
    int set;
    pick_set(slice, copy, 4, set, lines);
    fills_in_order = 1;
    load(0, address(lines[0], 1));
    wait_quiet();
    l2_tb.tests.inject(slice, !copy, 0);
    load(1, address(lines[1], 1));
    wait_quiet();
    l2_tb.tests.wait_injected();
    load(2, address(lines[2], 1));
    wait_quiet();
    l2_tb.tests.inject(slice, copy, 0);
    load(3, address(lines[3], 1));
    wait_quiet();
    l2_tb.tests.wait_injected();
    fills_in_order = 0;
    wait_cycles(20);
  endtask

  task automatic test_two_way_errors();
    bit [39:6] lines[$];
    // Take one slice of each column, two of each row
    int slices[4] = '{3, 6, 1, 4};
    clear_log();
    for (int round = 0; round < 4; round++) begin
      int slice = slices[round];
      bit copy = round[0];
      split_row(slice, copy, lines);

      // Hit the good way first, then every way of the row
      if (round < 2) begin
        $display("two_way_errors: loads of row beat 0, slice %0d, set %0d, read copy %0d", slice,
                 lines[0][14:9], copy);
        load(0, address(lines[0], 0));
        wait_quiet();
        expect_no_fatal("load of a way that is good in both copies");
        for (int way = 0; way < 4; way++) begin
          load(way, address(lines[way], 0));
        end
      end else begin
        bit [39:0] addr = address(lines[0], 0);
        bit [31:0] fatal;
        $display("two_way_errors: partial store to row beat 0, slice %0d, set %0d, read copy %0d",
                 slice, lines[0][14:9], copy);

        // Expect the store to fail, because it writes the whole row into both copies
        image.fatal_rows[addr[14:4]] = 1;
        store(0, addr, random_beat(), 16'h0FF0);
        wait_quiet();
        image.fatal_rows.delete(addr[14:4]);
        read_register(REG_ERR_FATAL, fatal);
        if (fatal != 1) begin
          fail($sformatf("store to a row with a bad way in each copy made %0d fatal reports",
                         fatal));
        end
        clear_log();
        load(1, addr);
      end
      wait_quiet();
      wait_cycles(30);
      read_back(lines);
      wait_cycles(30);
      expect_no_fatal("read back of the row");
      clear_log();
    end
  endtask

  // Victim with an answered store still in the store buffer
  // After four fills in way order, a store hit on way 2 and load hits on ways 3 and 0 leave the
  // tree pointing at way 2, so the next miss of the set replaces the stored line.
  task automatic test_victim_store();
    bit [39:6] lines[$];
    for (int round = 0; round < 6; round++) begin
      int slice = $urandom_range(7);
      bit copy = round[0];
      bit dirty = round >= 2;
      int beat = $urandom_range(3);
      int set;
      bit [39:6] stored;
      pick_set(slice, copy, 5, set, lines);
      stored = lines[2];
      $display("victim_store: slice %0d, set %0d, copy %0d busy, %s line in way 2", slice, set,
               copy, dirty ? "dirty" : "clean");
      l2_tb.tests.warm_pool();
      fill_ways(lines[0:3]);
      if (dirty) begin
        store(0, address(stored, beat), random_beat());
        wait_quiet();
      end

      // Keep the copy busy so that the store waits to drain into it
      store_percent = 0;
      l2_tb.tests.traffic(1, 1, 3);
      wait_cycles(30);
      store(0, address(stored, beat), random_beat(), round % 3 == 1 ? 16'h00FF : 16'hFFFF);
      load(0, address(lines[3], $urandom_range(3)));
      load(0, address(lines[0], $urandom_range(3)));
      load(0, address(lines[4], beat));
      wait_cycles(150);
      l2_tb.tests.traffic(0);
      wait_quiet();
      store_percent = 40;

      // Read the stored beat and the new line
      // The stored line misses again only if it was the victim, as the replacement order says.
      load(1, address(stored, beat));
      read_back(lines);
      if (!miss_count.exists(stored) || miss_count[stored] < 2) begin
        fail($sformatf("line %h in way 2 was not the victim of the miss of %h", stored, lines[4]));
      end
    end
  endtask

  // Misses behind held evicts of the same lines
  // Two of the four slices share a column, so one evict waits for the other's four beats.
  task automatic test_evict_order();
    for (int round = 0; round < 3; round++) begin
      int slices[4] = '{round % 4, round % 4 + 4, (round + 1) % 4, (round + 2) % 4 + 4};
      bit [39:6] old_lines[$];
      bit [39:6] new_lines[$];
      int hold = 20 + 80 * round;
      int trickle = 5 + 10 * round;
      fill_delay_min = 1;
      fill_delay_max = 3;
      foreach (slices[k]) begin
        bit [39:6] lines[$];
        int set;
        pick_set(slices[k], 1'($urandom_range(1)), 4, set, lines);
        fill_ways(lines);
        foreach (lines[i]) begin
          store(i, address(lines[i], i), random_beat(), i == 2 ? 16'hF00F : 16'hFFFF);
          old_lines.push_back(lines[i]);
          new_lines.push_back(line_at(slices[k], set, random_tag()));
        end
        wait_quiet();
      end
      $display("evict_order: %0d dirty lines of slices %0d, %0d, %0d and %0d, evicts held %0d cycles",
               old_lines.size(), slices[0], slices[1], slices[2], slices[3], hold);

      // Replace the dirty lines while the agent takes few evicts, then load them again
      evict_ready_percent = 0;
      foreach (new_lines[i]) begin
        load(i % PORTS, address(new_lines[i], $urandom_range(3)));
      end
      wait_cycles(12);
      foreach (old_lines[i]) begin
        load((i + 1) % PORTS, address(old_lines[i], i % 4));
      end
      wait_cycles(hold);
      evict_ready_percent = trickle;
      wait_quiet(20000);
      l2_tb.tests.settings();

      // Read everything back
      read_back(old_lines);
      read_back(new_lines);
    end
  endtask

  // Stores to three ways of one row while one copy is busy
  task automatic test_drain_copies();
    bit [39:6] lines[$];
    clear_log();
    for (int round = 0; round < 4; round++) begin
      int slice = $urandom_range(7);
      bit copy = round[0];
      int beat = $urandom_range(3);
      int set;
      pick_set(slice, copy, 4, set, lines);
      $display("drain_copies: slice %0d, set %0d, copy %0d busy, beat %0d", slice, set, copy,
               beat);
      l2_tb.tests.warm_pool();
      fill_ways(lines);

      // Store to ways 0, 1 and 2 of the row, merging into the first two
      store_percent = 0;
      gap_percent[1] = 10 * round;
      l2_tb.tests.traffic(1, 1, 3);
      wait_cycles(30);
      store(0, address(lines[0], beat), random_beat(), 16'h00FF);
      store(0, address(lines[1], beat), random_beat(), round < 3 ? 16'hFFFF : 16'h0F0F, 2);
      store(0, address(lines[0], beat), random_beat(), 16'hFF00, round % 3);
      store(0, address(lines[2], beat), random_beat(), 16'h3C3C, 1);
      store(0, address(lines[1], beat), random_beat(), 16'hF0F0);
      wait_cycles(120);
      l2_tb.tests.traffic(0);
      wait_quiet();
      l2_tb.tests.settings();
      store_percent = 40;

      // Check every stored way through the other copy
      for (int way = 0; way < 3; way++) begin
        check_other_copy(lines[way], beat);
      end
      read_back(lines);
    end
    clear_log();
  endtask

  // Partial stores to one beat while drains come and go
  task automatic test_drain_merge();
    bit [39:6] lines[$];
    clear_log();
    for (int round = 0; round < 6; round++) begin
      int slice = $urandom_range(7);
      bit copy = round[0];
      int beat = $urandom_range(3);
      int set;
      bit [39:0] addr;
      pick_set(slice, copy, 2, set, lines);
      addr = address(lines[0], beat);
      $display("drain_merge: slice %0d, set %0d, copy %0d busy %0d%%, beat %0d", slice, set, copy,
               100 - 30 * (round / 2), beat);
      l2_tb.tests.warm_pool();
      fill_ways(lines);

      // Walk bytes through the beat from two ports, each load one cycle behind a store
      store_percent = 0;
      for (int port = 2; port < PORTS; port++) begin
        gap_percent[port] = 30 * (round / 2);
      end
      l2_tb.tests.traffic(1, 2, 3);
      wait_cycles(20);
      for (int k = 0; k < 16; k++) begin
        store(k % 2, addr, random_beat(), 16'(1 << k), k % 3 == 2 ? 1 : 0);
        if (k % 4 == 3) begin
          load(k % 2, addr);
        end
        store(1 - k % 2, address(lines[1], beat), random_beat(), 16'(3 << (k & 14)));
      end
      wait_cycles(150);
      l2_tb.tests.traffic(0);
      wait_quiet();
      l2_tb.tests.settings();
      store_percent = 40;
      for (int port = 0; port < PORTS; port++) begin
        load(port, addr);
      end
      wait_quiet();

      // Both copies must hold every byte
      check_other_copy(lines[0], beat);
      check_other_copy(lines[1], beat);
    end
    clear_log();
  endtask

  // Loads alone at random addresses over all slices
  task automatic test_loads_random();
    longint first;
    longint last;
    real rate;
    l2_tb.tests.spread_pool(16);
    $display("loads_random: warming %0d lines", pool.size());
    l2_tb.tests.warm_pool();
    store_percent = 0;
    l2_tb.tests.traffic(1);
    wait_cycles(300);
    $display("loads_random: loads over %0d cycles", LOADS_WINDOW);
    first = l2_tb.tests.total_accepted();
    wait_cycles(LOADS_WINDOW);
    last = l2_tb.tests.total_accepted();
    l2_tb.tests.traffic(0);
    wait_quiet();
    store_percent = 40;
    rate = real'(last - first) / real'(LOADS_WINDOW);
    $display("FIGURE load_requests_per_cycle %0.3f", rate);
    if (rate < LOADS_PER_CYCLE_LIMIT) begin
      fail($sformatf("loads alone reach %0.3f requests a cycle, below %0.2f", rate,
                     LOADS_PER_CYCLE_LIMIT));
    end
  endtask

  // Full-beat stores alone at random slices
  // Report the rate without judging it, because the column acknowledgement buses hold stores alone
  // below 3.96.
  task automatic test_stores_random();
    longint first;
    longint last;
    real rate;
    l2_tb.tests.spread_pool(16);
    $display("stores_random: warming %0d lines", pool.size());
    l2_tb.tests.warm_pool();
    store_percent = 100;
    partial_percent = 0;
    l2_tb.tests.traffic(1);
    wait_cycles(300);
    $display("stores_random: stores over %0d cycles", STORES_WINDOW);
    first = l2_tb.tests.total_accepted();
    wait_cycles(STORES_WINDOW);
    last = l2_tb.tests.total_accepted();
    l2_tb.tests.traffic(0);
    wait_quiet();
    store_percent = 40;
    partial_percent = 10;
    rate = real'(last - first) / real'(STORES_WINDOW);
    $display("FIGURE store_requests_per_cycle %0.3f", rate);
  endtask

endmodule
