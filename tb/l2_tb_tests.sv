// Niter-L2 test sequences
`timescale 1ns / 1ps

module l2_tb_tests (
  input  logic clk,
  input  logic pclk,
  output logic rst_n,
  output logic presetn,
  input  logic apb_irq
);

  import l2_tb_pkg::*;

  localparam int LOAD_HIT_CYCLES = 8;
  localparam int WINDOW = 2000;

  typedef struct {
    int slice;
    int set;
    int beat;
    bit copy;
    bit kind;
    bit fatal;
  } report_t;

  string test = "workload";
  longint watchdog_cycles = 60000;

  // Addresses

  function automatic bit [39:6] line_at(int slice, int set, bit [24:0] tag);
    return {tag, 6'(set), 3'(slice)};
  endfunction

  function automatic bit [39:0] address(bit [39:6] line, int beat);
    return {line, 2'(beat), 4'h0};
  endfunction

  function automatic bit [39:4] beat_of(bit [39:0] addr);
    return addr[39:4];
  endfunction

  function automatic bit [14:4] row_of(bit [39:0] addr);
    return addr[14:4];
  endfunction

  function automatic bit [24:0] random_tag();
    return 25'($urandom);
  endfunction

  // Pick lines of some slices, each in a set of its own, with a set parity if given
  function automatic void spread_pool(int per_slice, int first_slice = 0, int slices = SLICES,
                                      int parity = -1, int avoid_set = -1);
    pool.delete();
    for (int slice = first_slice; slice < first_slice + slices; slice++) begin
      int sets[$];
      for (int set = 0; set < 64; set++) begin
        if ((parity < 0 || set % 2 == parity) && set != avoid_set) begin
          sets.push_back(set);
        end
      end
      sets.shuffle();
      for (int i = 0; i < per_slice; i++) begin
        pool.push_back(line_at(slice, sets[i], random_tag()));
      end
    end
  endfunction

  // Traffic

  function automatic void load(int port, bit [39:0] addr, int gap = 0);
    request_t request;
    request.write = 0;
    request.addr = addr;
    request.wdata = '0;
    request.be = '0;
    request.gap = gap;
    plan[port].push_back(request);
  endfunction

  function automatic void store(int port, bit [39:0] addr, bit [127:0] data,
                                bit [15:0] be = 16'hFFFF, int gap = 0);
    request_t request;
    request.write = 1;
    request.addr = addr;
    request.wdata = data;
    request.be = be;
    request.gap = gap;
    plan[port].push_back(request);
  endfunction

  function automatic void traffic(bit on, int first_port = 0, int last_port = PORTS - 1);
    for (int port = first_port; port <= last_port; port++) begin
      generate_traffic[port] = on;
    end
  endfunction

  function automatic void settings(int ready = 100, int gaps = 0);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = ready;
      gap_percent[port] = gaps;
    end
    miss_ready_percent = 100;
    evict_ready_percent = 100;
    fill_gap_percent = 0;
    fill_delay_min = 4;
    fill_delay_max = 24;
    fills_held = 0;
    fills_in_order = 0;
  endfunction

  function automatic longint total_accepted();
    longint total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += accepted_count[port];
    end
    return total;
  endfunction

  function automatic bit quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (plan[port].size() > 0 || presenting[port] || open_count[port] > 0 ||
          generate_traffic[port]) begin
        return 0;
      end
    end
    return memory.idle();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 5000);
    int waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic still open after %0d cycles", limit));
      end
    end
  endtask

  // Load every pool line once so that it is resident
  task automatic warm_pool();
    foreach (pool[i]) begin
      load(i % PORTS, address(pool[i], $urandom_range(3)));
    end
    wait_quiet(20000);
    wait_cycles(20);
  endtask

  // APB access

  function automatic bit core_register(bit [11:0] addr);
    if (addr[1:0] != 2'b00) begin
      return 0;
    end
    if (addr >= REG_LOG && addr < REG_LOG + 12'h020) begin
      return 1;
    end
    return addr inside {REG_INJECT, REG_ERR_CORRECTED, REG_ERR_FATAL, REG_LOG_STATUS,
                        REG_LOG_CLEAR};
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    return core_register(addr) || addr inside {REG_ID, REG_SCRATCH, REG_IRQ_ENABLE, REG_STATUS};
  endfunction

  // Run one access and check its timing and its answer for an unmapped address
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int waits;
    bit dropped;
    apb.access(write, addr, wdata, rdata, error, waits, dropped);
    if (dropped) begin
      fail($sformatf("APB access to %h dropped", addr));
    end
    if (!core_register(addr) && waits != 0) begin
      fail($sformatf("APB access to %h took %0d wait states", addr, waits));
    end
    if (core_register(addr) && (waits > 7 || (waits == 0 && !error))) begin
      fail($sformatf("APB access to %h took %0d wait states", addr, waits));
    end
    if (!mapped(addr) && (!error || rdata != 0)) begin
      fail($sformatf("APB access to unmapped %h gave pslverr %0d, prdata %h", addr, error, rdata));
    end
    if (mapped(addr) && !core_register(addr) && error) begin
      fail($sformatf("APB access to %h answered with pslverr", addr));
    end
    if (error && rdata != 0) begin
      fail($sformatf("APB access to %h failed with prdata %h", addr, rdata));
    end
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1, addr, data, rdata, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h answered with pslverr", data, addr));
    end
    if (addr == REG_IRQ_ENABLE) begin
      irq_enabled = data[0];
    end
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb_access(0, addr, 0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h answered with pslverr", addr));
    end
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected);
    bit [31:0] data;
    apb_read(addr, data);
    if (data != expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    end
  endtask

  // Error injection and the log

  task automatic inject(int slice, bit copy, bit kind);
    apb_write(REG_INJECT, {25'd0, 3'(slice), 1'b0, kind, copy, 1'b1});
  endtask

  task automatic wait_injected();
    bit [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(REG_INJECT, value);
      if (!value[0]) begin
        return;
      end
      wait_cycles(20);
    end
    fail("INJECT.ARM stayed 1");
  endtask

  task automatic clear_log();
    apb_write(REG_LOG_CLEAR, 32'h3);
    apb_expect(REG_LOG_STATUS, 0);
    apb_expect(REG_ERR_CORRECTED, 0);
    apb_expect(REG_ERR_FATAL, 0);
  endtask

  function automatic report_t report(bit [39:6] line, int beat, bit copy, bit kind, bit fatal);
    report_t value;
    value.slice = int'(line[8:6]);
    value.set = int'(line[14:9]);
    value.beat = beat;
    value.copy = copy;
    value.kind = kind;
    value.fatal = fatal;
    return value;
  endfunction

  function automatic bit entry_matches(bit [31:0] entry, report_t expected);
    return entry[0] && entry[31:17] == 0 && entry[16] == expected.fatal &&
           entry[15] == expected.kind && entry[14] == expected.copy &&
           int'(entry[13:11]) == expected.slice && int'(entry[10:5]) == expected.set &&
           (expected.beat < 0 || int'(entry[2:1]) == expected.beat);
  endfunction

  // Check counters and log against the expected reports, which come in order, each any number
  // of times in any order, or each once in any order
  typedef enum {IN_ORDER, REPEATED, ANY_ORDER} order_t;

  task automatic check_log(report_t expected[$], int corrected_min, int corrected_max,
                           int fatal_min, int fatal_max, order_t order, int earlier = 0);
    bit [31:0] corrected;
    bit [31:0] fatal_count;
    bit [31:0] status;
    bit [31:0] entry;
    int next;
    int reports;
    int ways[int];
    bit used[int];
    apb_read(REG_ERR_CORRECTED, corrected);
    apb_read(REG_ERR_FATAL, fatal_count);
    apb_read(REG_LOG_STATUS, status);
    $display("cycle %0d: log holds %0d entries, overflow %0d, %0d corrected, %0d fatal", cycle,
             status[3:0], status[8], corrected, fatal_count);
    if (corrected < corrected_min || corrected > corrected_max) begin
      fail($sformatf("ERR_CORRECTED is %0d, expected %0d to %0d", corrected, corrected_min,
                     corrected_max));
    end
    if (fatal_count < fatal_min || fatal_count > fatal_max) begin
      fail($sformatf("ERR_FATAL is %0d, expected %0d to %0d", fatal_count, fatal_min, fatal_max));
    end
    reports = corrected + fatal_count - earlier;
    if (status[31:9] != 0 || status[7:4] != 0 || status[3:0] > 8 || status[3:0] > reports ||
        (status[3:0] == 0 && reports > 0) || status[8] != (status[3:0] < reports)) begin
      fail($sformatf("LOG_STATUS is %h after %0d reports", status, reports));
    end
    next = 0;
    for (int i = 0; i < status[3:0]; i++) begin
      int match = -1;
      apb_read(REG_LOG + 12'(4 * i), entry);
      for (int j = order == IN_ORDER ? next : 0; j < expected.size() && match < 0; j++) begin
        if (entry_matches(entry, expected[j]) && !(order == ANY_ORDER && used.exists(j))) begin
          match = j;
        end
      end
      if (match < 0) begin
        fail($sformatf("LOG_%0d is %h, which matches no expected report", i, entry));
      end
      if (ways.exists(match) && ways[match] != int'(entry[4:3])) begin
        fail($sformatf("LOG_%0d is %h, way differs from an earlier report of the same error", i,
                       entry));
      end
      ways[match] = int'(entry[4:3]);
      used[match] = 1;
      next = match + 1;
    end
    if (status[3:0] < 8) begin
      apb_expect(REG_LOG + 12'(4 * status[3:0]), 0);
    end
  endtask

  task automatic check_irq(bit expected);
    bit [31:0] status;
    repeat (6) @(posedge pclk);
    if (apb_irq != expected) begin
      fail($sformatf("apb_irq is %0d, expected %0d", apb_irq, expected));
    end
  endtask

  // Make a data error in the copy that lookups of the line read, and find it with a load
  task automatic data_error(bit [39:6] line, int beat, output report_t found);
    inject(int'(line[8:6]), line[9], 0);
    store(0, address(line, beat), random_beat());
    wait_quiet();
    wait_injected();
    load(1, address(line, beat));
    wait_quiet();
    wait_cycles(30);
    found = report(line, beat, line[9], 0, 0);
  endtask

  // Make a tag error with the fill of a line that is not resident, and find it
  task automatic tag_error(bit [39:6] line, int beat, output report_t found);
    inject(int'(line[8:6]), line[9], 1);
    load(0, address(line, beat));
    wait_quiet();
    wait_injected();
    wait_cycles(30);
    load(1, address(line, beat));
    wait_quiet();
    wait_cycles(30);
    found = report(line, beat, line[9], 1, 0);
  endtask

  // Resets

  task automatic core_reset(real low_ns = 45.0);
    #($urandom_range(800) / 1000.0);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted", cycle);
    #(low_ns);
    rst_n = 1'b1;
    $display("cycle %0d: rst_n released", cycle);
  endtask

  task automatic wait_core_ready();
    @(posedge clk);
    while (!core_ready) begin
      @(posedge clk);
    end
  endtask

  task automatic apb_reset(int low_cycles = 5);
    #($urandom_range(9000) / 1000.0);
    presetn = 1'b0;
    $display("cycle %0d: presetn asserted", cycle);
    repeat (low_cycles) @(posedge pclk);
    #($urandom_range(9000) / 1000.0);
    presetn = 1'b1;
    irq_enabled = 0;
    $display("cycle %0d: presetn released", cycle);
  endtask

  // Sustained workload over resident lines in all slices
  task automatic test_workload();
    longint first;
    longint last;
    spread_pool(16);
    $display("workload: warming %0d lines", pool.size());
    warm_pool();
    store_percent = 40;
    partial_percent = 10;
    traffic(1);
    wait_cycles(300);
    $display("workload: measuring over %0d cycles", WINDOW);
    first = total_accepted();
    wait_cycles(WINDOW);
    last = total_accepted();
    traffic(0);
    wait_quiet();
    $display("FIGURE requests_per_cycle %0.3f", real'(last - first) / real'(WINDOW));
  endtask

  // Load hits on every port, slice and copy with nothing else in flight
  task automatic test_latency();
    int longest = 0;
    recording = 1;
    fill_delay_max = 8;
    for (int port = 0; port < PORTS; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int copy = 0; copy < 2; copy++) begin
          bit [39:6] line = line_at(slice, 2 * $urandom_range(31) + copy, random_tag());
          int cycles;
          load(port, address(line, $urandom_range(3)));
          wait_quiet();
          wait_cycles(20);
          finished[port].delete();
          load(port, address(line, $urandom_range(3)));
          wait_quiet();
          cycles = int'(finished[port][0].answered - finished[port][0].accepted);
          if (cycles > longest) begin
            longest = cycles;
          end
          if (cycles != LOAD_HIT_CYCLES) begin
            fail($sformatf("load hit on port %0d, slice %0d, copy %0d took %0d cycles", port,
                           slice, copy, cycles));
          end
        end
      end
      $display("latency: port %0d done", port);
    end
    recording = 0;
    $display("FIGURE load_hit_cycles %0d", longest);
  endtask

  // Misses, dirty victims and misses to one set from several ports
  task automatic test_misses();
    bit [39:6] lines[$];
    pool.delete();
    for (int slice = 1; slice < SLICES; slice += 5) begin
      for (int set = 0; set < 2; set++) begin
        int chosen = 2 * $urandom_range(31) + set;
        for (int i = 0; i < 7; i++) begin
          pool.push_back(line_at(slice, chosen, random_tag()));
        end
      end
    end
    $display("misses: random traffic over %0d lines in four sets", pool.size());
    settings(80, 20);
    miss_ready_percent = 70;
    evict_ready_percent = 60;
    fill_gap_percent = 30;
    fill_delay_min = 2;
    fill_delay_max = 60;
    store_percent = 50;
    partial_percent = 20;
    traffic(1);
    wait_cycles(1500);
    traffic(0);
    wait_quiet();
    settings();

    $display("misses: five lines of one set from all ports at once");
    for (int round = 0; round < 6; round++) begin
      int slice = $urandom_range(7);
      int set = $urandom_range(63);
      lines.delete();
      for (int i = 0; i < 5; i++) begin
        lines.push_back(line_at(slice, set, random_tag()));
      end
      store(0, address(lines[0], 0), random_beat());
      load(1, address(lines[0], 1), 1);
      load(2, address(lines[1], 2));
      store(3, address(lines[2], 3), random_beat(), 16'h0FF0);
      load(0, address(lines[3], 0));
      load(1, address(lines[4], 1));
      load(2, address(lines[0], 0));
      store(3, address(lines[1], 2), random_beat());
      wait_quiet();
      foreach (lines[i]) begin
        for (int beat = 0; beat < 4; beat++) begin
          load($urandom_range(3), address(lines[i], beat));
        end
      end
      wait_quiet();
    end

    $display("misses: stores answered while their fills are held");
    lines.delete();
    fills_held = 1;
    for (int port = 0; port < PORTS; port++) begin
      lines.push_back(line_at(4, 16 * port + $urandom_range(15), random_tag()));
      store(port, address(lines[port], port), random_beat());
    end
    for (int waited = 0; total_open() > 0 || plan_left(); waited++) begin
      if (waited > 300) begin
        fail("stores to missing lines were not answered ahead of their fills");
      end
      @(posedge clk);
    end
    fills_held = 0;
    wait_quiet();
    foreach (lines[i]) begin
      load(i, address(lines[i], i));
    end
    wait_quiet();

    $display("misses: fills taken while no port takes a response");
    lines.delete();
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 0;
      lines.push_back(line_at(port, $urandom_range(63), random_tag()));
      load(port, address(lines[port], 0));
    end
    for (int waited = 0; !fills_done(lines); waited++) begin
      if (waited > 400) begin
        fail("fills were not taken while responses were held");
      end
      @(posedge clk);
    end
    settings();
    wait_quiet();
  endtask

  function automatic int total_open();
    int total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += open_count[port];
    end
    return total;
  endfunction

  function automatic bit plan_left();
    for (int port = 0; port < PORTS; port++) begin
      if (plan[port].size() > 0 || presenting[port]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit fills_done(bit [39:6] lines[$]);
    foreach (lines[i]) begin
      if (!miss_count.exists(lines[i])) begin
        return 0;
      end
    end
    return memory.idle();
  endfunction

  // Partial stores: byte walks, store-buffer bursts and merges with fills
  task automatic test_partial();
    bit [39:0] addr;
    spread_pool(4);
    warm_pool();

    $display("partial: bytes walking through a beat at full rate");
    for (int port = 0; port < PORTS; port++) begin
      addr = address(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
      for (int k = 0; k < 16; k++) begin
        store(port, addr, random_beat(), 16'(1 << k));
      end
      load(port, addr);
      wait_quiet();
    end
    for (int round = 0; round < 4; round++) begin
      addr = address(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
      for (int k = 0; k < 16; k++) begin
        store(k % 2, addr, random_beat(), 16'(1 << k));
        store(2 + k % 2, addr, random_beat(), 16'(3 << (k & 14)));
      end
      for (int port = 0; port < PORTS; port++) begin
        load(port, addr);
      end
      wait_quiet();
    end

    $display("partial: overlapping stores to one beat from four ports");
    for (int round = 0; round < 20; round++) begin
      addr = address(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
      for (int port = 0; port < PORTS; port++) begin
        store(port, addr, random_beat(), round % 7 == port ? 16'h0000 : 16'($urandom));
        load(port, addr);
      end
      if (round % 5 == 4) begin
        wait_quiet();
      end
    end
    wait_quiet();

    $display("partial: bursts as deep as the store buffer into one slice");
    for (int round = 0; round < 4; round++) begin
      int slice = $urandom_range(7);
      spread_pool(4, slice, 1);
      warm_pool();
      for (int i = 0; i < 12; i++) begin
        for (int port = 0; port < PORTS; port++) begin
          store(port, address(pool[(i + port) % 4], (i + port) % 4), random_beat(),
                16'($urandom) | 16'h0001);
        end
      end
      foreach (pool[i]) begin
        for (int beat = 0; beat < 4; beat++) begin
          load((i + beat) % PORTS, address(pool[i], beat));
        end
      end
      wait_quiet();
    end

    $display("partial: partial stores to missing lines");
    for (int round = 0; round < 8; round++) begin
      bit [39:6] line = line_at($urandom_range(7), $urandom_range(63), random_tag());
      store(round % PORTS, address(line, round % 4), random_beat(), 16'h00FF << (round % 9));
      store((round + 1) % PORTS, address(line, round % 4), random_beat(), 16'h1111, 1);
      load((round + 2) % PORTS, address(line, round % 4), 2);
      wait_quiet();
      load(round % PORTS, address(line, round % 4));
    end
    wait_quiet();

    $display("partial: random partial stores and loads on a few lines");
    spread_pool(1);
    warm_pool();
    store_percent = 60;
    partial_percent = 80;
    traffic(1);
    wait_cycles(800);
    traffic(0);
    wait_quiet();
  endtask

  // Requests meeting on one beat, and reads of two slices with busy response paths
  task automatic test_meet();
    bit [39:0] addr;
    spread_pool(2);
    warm_pool();

    $display("meet: four ports on one beat in the same cycle");
    for (int round = 0; round < 60; round++) begin
      addr = address(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
      for (int port = 0; port < PORTS; port++) begin
        case ($urandom_range(3))
          0: load(port, addr);
          1: store(port, addr, random_beat());
          2: store(port, addr, random_beat(), 16'($urandom));
          default: begin
            store(port, addr, random_beat());
            load(port, addr);
          end
        endcase
      end
      if (round % 4 == 3) begin
        wait_quiet();
      end
    end
    wait_quiet();

    $display("meet: answered store, then loads on the other ports");
    for (int round = 0; round < 8; round++) begin
      addr = address(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
      store(round % PORTS, addr, random_beat());
      wait_quiet();
      for (int port = 0; port < PORTS; port++) begin
        load(port, addr);
      end
      wait_quiet();
    end

    $display("meet: all ports reading slices 0 and 7 while rsp_ready toggles");
    pool.delete();
    spread_pool(4, 0, 1);
    lines_of_slice(7, 4);
    warm_pool();
    settings(50);
    store_percent = 0;
    traffic(1);
    wait_cycles(800);
    traffic(0);
    wait_quiet();
    settings();
    store_percent = 40;
  endtask

  function automatic void lines_of_slice(int slice, int count);
    for (int i = 0; i < count; i++) begin
      pool.push_back(line_at(slice, 8 * i + $urandom_range(7), random_tag()));
    end
  endfunction

  // Data errors in each copy, a store right behind the error, and both copies bad
  task automatic test_errors();
    report_t found;
    report_t expected[$];
    bit [39:6] line;
    bit [39:6] other;
    bit made;
    spread_pool(6, 2, 1);
    warm_pool();
    clear_log();

    $display("errors: data error in each copy, replayed and repaired");
    for (int copy = 0; copy < 2; copy++) begin
      line = line_at(2, 2 * $urandom_range(31) + copy, random_tag());
      load(0, address(line, 0));
      wait_quiet();
      data_error(line, 1 + copy, found);
      load(2, address(line, 1 + copy));
      wait_quiet();
      wait_cycles(30);
      expected = '{found};
      check_log(expected, 1, 1, 0, 0, IN_ORDER);
      clear_log();
    end

    $display("errors: a store to the bad beat one cycle behind the load");
    for (int variant = 0; variant < 3; variant++) begin
      int beat = $urandom_range(3);
      line = line_at(2, 2 * $urandom_range(31), random_tag());
      load(0, address(line, beat));
      wait_quiet();
      inject(2, 0, 0);
      store(0, address(line, beat), random_beat());
      wait_quiet();
      wait_injected();
      load(0, address(line, beat));
      store(variant == 1 ? 0 : 1, address(line, beat), random_beat(),
            variant == 2 ? 16'h0FF0 : 16'hFFFF, 1);
      wait_quiet();
      wait_cycles(40);
      load(2, address(line, beat));
      wait_quiet();
      wait_cycles(40);
      load(3, address(line, beat));
      wait_quiet();
      wait_cycles(30);
      expected = '{report(line, beat, 0, 0, 0)};
      check_log(expected, 1, 2, 0, 0, REPEATED);
      clear_log();
    end

    $display("errors: both copies of one beat bad, copy B armed behind a waiting drain");
    line = line_at(2, 2 * $urandom_range(31), random_tag());
    load(0, address(line, 3));
    wait_quiet();
    make_double_error(line, 3, made);
    clear_log();
    if (made) begin
      check_fatal(line, 3, 0);
    end

    $display("errors: both copies of the tags of one set bad");
    line = line_at(6, 2 * $urandom_range(31) + 1, random_tag());
    inject(6, 0, 1);
    load(0, address(line, 0));
    wait_quiet();
    wait_injected();
    other = line_at(6, int'(line[14:9]), random_tag());
    for (int beat = 0; beat < 4; beat++) begin
      image.doubtful_rows[row_of(address(line, beat))] = 1;
    end
    inject(6, 1, 1);
    load(1, address(other, 1));
    wait_quiet();
    wait_injected();
    wait_cycles(30);
    image.doubtful_rows.delete();
    clear_log();
    check_fatal(line, 2, 1);
  endtask

  // Both copies of a beat or of a set's tags are bad; every access answers with err
  task automatic check_fatal(bit [39:6] line, int beat, bit kind);
    report_t expected[$];
    bit copy = line[9];
    for (int row = 0; row < 4; row++) begin
      if (kind || row == beat) begin
        image.fatal_rows[row_of(address(line, row))] = 1;
      end
    end
    load(0, address(line, beat));
    wait_quiet();
    wait_cycles(30);
    expected = '{report(line, beat, copy, kind, 0), report(line, beat, !copy, kind, 1)};
    check_log(expected, 1, 1, 1, 1, IN_ORDER);
    store(1, address(line, beat), random_beat());
    wait_quiet();
    load(2, address(line, beat));
    wait_quiet();
    wait_cycles(30);
    check_log(expected, 3, 3, 3, 3, REPEATED);
    clear_log();
  endtask

  // Keep copy B busy so that a store drains into copy A first, then arm copy B behind it
  task automatic make_double_error(bit [39:6] line, int beat, output bit made);
    bit [31:0] value;
    int slice = int'(line[8:6]);
    spread_pool(8, slice, 1, 1);
    warm_pool();
    inject(slice, 0, 0);
    store_percent = 0;
    traffic(1);
    wait_cycles(30);
    store(0, address(line, beat), random_beat());
    wait_injected();
    inject(slice, 1, 0);
    wait_cycles(20);
    traffic(0);
    wait_quiet();
    wait_cycles(20);
    store_percent = 40;
    apb_read(REG_INJECT, value);
    made = !value[0];
    $display("errors: both copies %s", made ? "made bad" : "not made bad, copy B drained early");
    if (!made) begin
      apb_write(REG_INJECT, 0);
      load(0, address(line, beat));
      wait_quiet();
      wait_cycles(30);
    end
  endtask

  // Tag errors whose repair meets a refill of the same way
  task automatic test_tag_error();
    report_t found;
    report_t expected[$];
    bit [39:6] old_lines[$];
    bit [39:6] new_lines[$];
    bit [31:0] counted;

    for (int copy = 0; copy < 2; copy++) begin
      int slice = 3 + 2 * copy;
      int set = 2 * $urandom_range(31) + copy;
      bit [39:6] busy[$];
      $display("tag_error: copy %0d, slice %0d, set %0d", copy, slice, set);
      old_lines.delete();
      new_lines.delete();
      for (int i = 0; i < 4; i++) begin
        old_lines.push_back(line_at(slice, set, random_tag()));
        new_lines.push_back(line_at(slice, set, random_tag()));
      end
      spread_pool(8, slice, 1, copy, set);
      warm_pool();
      for (int i = 1; i < 4; i++) begin
        load(i, address(old_lines[i], 0));
        store(i, address(old_lines[i], i), random_beat());
      end
      wait_quiet();
      wait_cycles(50);
      clear_log();

      // Plant the error with the fill of the first line
      inject(slice, copy, 1);
      load(0, address(old_lines[0], 0));
      wait_quiet();
      wait_injected();

      // Find it while the copy is busy, and refill every way while its repair waits
      store_percent = 0;
      traffic(1, 1, 3);
      wait_cycles(20);
      load(0, address(old_lines[0], 1));
      foreach (new_lines[i]) begin
        load(0, address(new_lines[i], i));
      end
      for (int waited = 0; !all_missed(new_lines); waited++) begin
        if (waited > 2000) begin
          fail("misses to the four new lines of the set were not all sent");
        end
        @(posedge clk);
      end
      wait_cycles(60);
      traffic(0);
      wait_quiet();
      wait_cycles(60);
      store_percent = 40;
      apb_read(REG_ERR_CORRECTED, counted);

      // Read everything back; no lookup may find an error any more
      for (int i = 0; i < 4; i++) begin
        for (int beat = 0; beat < 4; beat++) begin
          load(beat, address(new_lines[i], beat));
          load(beat, address(old_lines[i], beat));
        end
      end
      wait_quiet();
      wait_cycles(60);
      foreach (new_lines[i]) begin
        load(i, address(new_lines[i], 3 - i));
      end
      wait_quiet();
      wait_cycles(30);
      expected = '{report(line_at(slice, set, 0), -1, copy, 1, 0)};
      check_log(expected, 1, int'(counted), 0, 0, REPEATED);
      clear_log();
    end
  endtask

  function automatic bit all_missed(bit [39:6] lines[$]);
    foreach (lines[i]) begin
      if (!miss_count.exists(lines[i])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Core reset alone in the middle of traffic
  task automatic test_core_reset();
    bit [39:6] line;
    bit [127:0] original;
    spread_pool(3, 0, 4);
    for (int i = 0; i < 12; i++) begin
      pool.push_back(line_at(5, 9, random_tag()));
    end
    settings(90, 10);
    miss_ready_percent = 80;
    evict_ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      traffic(1);
      wait_cycles(200 + $urandom_range(300));
      case (round)
        1: begin
          while (!memory.evict_open) begin
            @(posedge clk);
          end
          $display("core_reset: reset during an evict");
        end
        2: begin
          while (memory.fills.size() == 0) begin
            @(posedge clk);
          end
          $display("core_reset: reset with fills owed");
        end
        default: $display("core_reset: reset in random traffic");
      endcase
      core_reset(45.0 + $urandom_range(20));
      wait_core_ready();
      wait_cycles(200);
    end
    traffic(0);
    wait_quiet();
    settings();

    $display("core_reset: dirty data is lost");
    line = line_at(6, $urandom_range(63), random_tag());
    original = image.memory_beat(beat_of(address(line, 2)));
    load(0, address(line, 2));
    wait_quiet();
    store(1, address(line, 2), random_beat());
    wait_quiet();
    inject(7, 0, 1);
    apb_write(REG_SCRATCH, 32'h600DF00D);
    core_reset();
    wait_core_ready();
    load(2, address(line, 2));
    wait_quiet();
    if (!miss_count.exists(line)) begin
      fail("a line stayed valid across the core reset");
    end
    if (image.memory_beat(beat_of(address(line, 2))) != original) begin
      fail("memory changed although the line was never evicted");
    end
    apb_expect(REG_INJECT, 0);
    apb_expect(REG_SCRATCH, 32'h600DF00D);
    apb_expect(REG_STATUS, 0);
  endtask

  // Each reset alone while APB accesses are open
  task automatic test_apb_reset();
    bit [31:0] rdata;
    bit [31:0] value;
    bit error;
    spread_pool(4);
    warm_pool();

    $display("apb_reset: rst_n during clk-domain accesses");
    apb_write(REG_SCRATCH, 32'h12345678);
    apb_write(REG_IRQ_ENABLE, 1);
    for (int round = 0; round < 4; round++) begin
      bit write = round[0];
      inject(2, 0, 0);
      fork
        begin
          apb_access_raw(write, REG_INJECT, 32'h0000_0033, rdata, error);
        end
        begin
          wait (apb.access_open);
          repeat (round) @(posedge pclk);
          #($urandom_range(9000) / 1000.0);
          core_reset_begin();
        end
      join
      if (!error && !write && rdata != 32'h0000_0021) begin
        fail($sformatf("INJECT read %h as rst_n rose", rdata));
      end
      $display("apb_reset: access open at rst_n ended with pslverr %0d", error);

      // Check that core registers refuse access while the reset is seen
      during_core_reset(write);
      wait_core_ready();
      wait_status_clear();
      apb_expect(REG_INJECT, 0);
      apb_expect(REG_ERR_CORRECTED, 0);
      apb_expect(REG_LOG_STATUS, 0);
      apb_expect(REG_SCRATCH, 32'h12345678);
      apb_expect(REG_IRQ_ENABLE, 1);
    end
    spread_pool(4, 2, 1);
    warm_pool();
    store_percent = 50;
    traffic(1);
    wait_cycles(300);
    traffic(0);
    wait_quiet();
    apb_expect(REG_ERR_CORRECTED, 0);

    $display("apb_reset: presetn during accesses, with core traffic running");
    spread_pool(4);
    warm_pool();
    traffic(1);
    value = 0;
    apb_write(REG_INJECT, 0);
    for (int round = 0; round < 6; round++) begin
      bit [31:0] written = {25'd0, 3'(round), 1'b0, round[1:0], 1'b0};
      bit dropped;
      int waits;
      fork
        begin
          apb.access(round != 5, round == 4 ? REG_SCRATCH : REG_INJECT, written, rdata, error,
                     waits, dropped);
        end
        begin
          wait (apb.access_open);
          repeat (round % 3) @(posedge pclk);
          apb_reset(4 + round % 2);
        end
      join
      if (!dropped) begin
        fail("APB access open at presetn was not abandoned");
      end
      // Start with a clk-domain access in some rounds and a pclk one in others
      if (round % 2 == 0) begin
        apb_read(REG_INJECT, rdata);
        apb_expect(REG_SCRATCH, 0);
      end else begin
        apb_expect(REG_SCRATCH, 0);
        apb_read(REG_INJECT, rdata);
      end
      apb_expect(REG_IRQ_ENABLE, 0);
      if (round < 4 && rdata != value && rdata != written) begin
        fail($sformatf("INJECT reads %h after presetn, expected %h or %h", rdata, value,
                       written));
      end
      value = {25'd0, 3'(7 - round), 1'b0, 3'b110};
      apb_write(REG_INJECT, value);
      apb_expect(REG_INJECT, value);
      apb_write(REG_SCRATCH, ~value);
      apb_expect(REG_SCRATCH, ~value);
      apb_expect(REG_ERR_CORRECTED, 0);
      apb_expect(REG_ID, ID_VALUE);
    end
    apb_write(REG_INJECT, 0);
    traffic(0);
    wait_quiet();
  endtask

  // Access that may fail during reset; checks only timing and the failure's read data
  task automatic apb_access_raw(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit error);
    int waits;
    bit dropped;
    apb.access(write, addr, wdata, rdata, error, waits, dropped);
    if (dropped || waits > 7 || (error && rdata != 0)) begin
      fail($sformatf("APB access to %h: dropped %0d, %0d wait states, pslverr %0d, prdata %h",
                     addr, dropped, waits, error, rdata));
    end
  endtask

  // Access the registers during a core reset, then release it
  task automatic during_core_reset(bit write);
    bit [31:0] rdata;
    bit error;
    repeat (5) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h1);
    apb_access_raw(write, REG_ERR_CORRECTED, 32'hFFFF_FFFF, rdata, error);
    if (!error) begin
      fail("clk-domain access during core reset completed without pslverr");
    end
    apb_access_raw(1, REG_INJECT, 32'h1, rdata, error);
    if (!error) begin
      fail("INJECT write during core reset completed without pslverr");
    end
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_SCRATCH, 32'h12345678);
    #($urandom_range(800) / 1000.0);
    rst_n = 1'b1;
    $display("cycle %0d: rst_n released", cycle);
  endtask

  task automatic core_reset_begin();
    #($urandom_range(800) / 1000.0);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted", cycle);
  endtask

  task automatic wait_status_clear();
    bit [31:0] status;
    for (int poll = 0; poll < 10; poll++) begin
      apb_read(REG_STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail("STATUS still shows the core reset");
  endtask

  // Repair queue filled to six and more while the copy is busy
  task automatic test_repair_six();
    bit [39:6] lines[$];
    report_t expected[$];
    int slice = 4;
    for (int round = 0; round < 2; round++) begin
      bit copy = round[0];
      $display("repair_six: seven bad beats in copy %0d of slice %0d", copy, slice);
      lines.delete();
      spread_pool(15, slice, 1, copy);
      warm_pool();
      for (int i = 0; i < 7; i++) begin
        lines.push_back(pool[0]);
        void'(pool.pop_front());
      end
      clear_log();

      // Plant one bad beat in each of seven lines
      foreach (lines[i]) begin
        inject(slice, copy, 0);
        store(0, address(lines[i], i % 4), random_beat());
        wait_quiet();
        wait_injected();
      end

      // Find all seven while lookups keep the copy busy
      store_percent = 0;
      traffic(1, 1, 3);
      wait_cycles(20);
      foreach (lines[i]) begin
        load(0, address(lines[i], i % 4));
      end
      wait_cycles(150);
      traffic(0);
      wait_quiet();
      wait_cycles(60);
      store_percent = 40;

      // Read them again; every repair must have been written
      foreach (lines[i]) begin
        load(i % PORTS, address(lines[i], i % 4));
      end
      wait_quiet();
      wait_cycles(30);
      expected.delete();
      foreach (lines[i]) begin
        expected.push_back(report(lines[i], i % 4, copy, 0, 0));
      end
      check_log(expected, 7, 7, 0, 0, ANY_ORDER);
      clear_log();
    end
  endtask

  // Registers, log, counters and interrupt
  task automatic test_apb();
    report_t found;
    report_t expected[$];
    bit [11:0] unmapped[$] = '{12'h010, 12'h014, 12'h0FC, 12'h114, 12'h11C, 12'h140, 12'h200,
                               12'hFFC, 12'h005, 12'h006, 12'h101, 12'h122};
    bit [31:0] rdata;
    bit error;

    $display("apb: register access");
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_SCRATCH, 32'hA5A55A5A);
    apb_expect(REG_SCRATCH, 32'hA5A55A5A);
    apb_write(REG_SCRATCH, 32'h5A5AA5A5);
    apb_expect(REG_SCRATCH, 32'h5A5AA5A5);
    apb_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    apb_expect(REG_IRQ_ENABLE, 1);
    apb_write(REG_IRQ_ENABLE, 32'hFFFFFFFE);
    apb_expect(REG_IRQ_ENABLE, 0);
    apb_expect(REG_STATUS, 0);
    apb_write(REG_STATUS, 32'hFFFFFFFF);
    apb_expect(REG_STATUS, 0);
    apb_write(REG_INJECT, 32'hFFFFFFFE);
    apb_expect(REG_INJECT, 32'h76);
    apb_write(REG_INJECT, 32'h0);
    apb_expect(REG_INJECT, 32'h0);
    apb_write(REG_ERR_CORRECTED, 32'h5);
    apb_write(REG_ERR_FATAL, 32'h5);
    apb_write(REG_LOG_STATUS, 32'h105);
    apb_expect(REG_ERR_CORRECTED, 0);
    apb_expect(REG_ERR_FATAL, 0);
    apb_expect(REG_LOG_STATUS, 0);
    apb_expect(REG_LOG_CLEAR, 0);
    for (int i = 0; i < 8; i++) begin
      apb_expect(REG_LOG + 12'(4 * i), 0);
    end
    foreach (unmapped[i]) begin
      apb_access(unmapped[i][0], unmapped[i], 32'hFFFFFFFF, rdata, error);
    end
    apb_expect(REG_SCRATCH, 32'h5A5AA5A5);
    apb_expect(REG_INJECT, 0);

    $display("apb: ten errors into an eight-entry log");
    spread_pool(4);
    warm_pool();
    apb_write(REG_IRQ_ENABLE, 1);
    check_irq(0);
    for (int i = 0; i < 10; i++) begin
      if (i == 3 || i == 7) begin
        bit [39:6] line = line_at(i % SLICES, $urandom_range(63), random_tag());
        tag_error(line, i % 4, found);
      end else begin
        data_error(pool[3 * i], i % 4, found);
      end
      expected.push_back(found);
      if (i == 0) begin
        check_irq(1);
        apb_expect(REG_STATUS, 32'h2);
      end
    end
    check_log(expected, 10, 10, 0, 0, IN_ORDER);
    apb_expect(REG_LOG_STATUS, 32'h108);

    $display("apb: clearing the log and the counters");
    apb_write(REG_LOG_CLEAR, 32'h1);
    apb_expect(REG_LOG_STATUS, 0);
    apb_expect(REG_ERR_CORRECTED, 10);
    check_irq(0);
    apb_expect(REG_STATUS, 0);
    data_error(pool[1], 2, found);
    check_irq(1);
    expected = '{found};
    check_log(expected, 11, 11, 0, 0, IN_ORDER, 10);
    apb_write(REG_LOG_CLEAR, 32'h2);
    apb_expect(REG_ERR_CORRECTED, 0);
    apb_expect(REG_LOG_STATUS, 1);
    apb_write(REG_IRQ_ENABLE, 0);
    check_irq(0);
    apb_write(REG_LOG_CLEAR, 32'h1);

    $display("apb: a cancelled injection leaves no error");
    inject(int'(pool[5][8:6]), pool[5][9], 0);
    apb_write(REG_INJECT, 0);
    store(0, address(pool[5], 1), random_beat());
    load(1, address(pool[5], 1));
    wait_quiet();
    wait_cycles(30);
    load(2, address(pool[5], 1));
    wait_quiet();
    apb_expect(REG_ERR_CORRECTED, 0);
  endtask

  // Everything at once: conflict misses, partial stores, gaps and stalls on every channel
  task automatic test_random();
    spread_pool(2);
    for (int i = 0; i < 6; i++) begin
      pool.push_back(line_at(3, 17, random_tag()));
      pool.push_back(line_at(4, 40, random_tag()));
    end
    settings(70, 15);
    miss_ready_percent = 75;
    evict_ready_percent = 60;
    fill_gap_percent = 20;
    fill_delay_min = 1;
    fill_delay_max = 40;
    store_percent = 45;
    partial_percent = 30;
    traffic(1);
    for (int phase = 0; phase < 6; phase++) begin
      int ready = phase % 3 == 1 ? 0 : 40 + $urandom_range(60);
      $display("random: phase %0d, responses taken %0d%% of cycles", phase, ready);
      for (int port = 0; port < PORTS; port++) begin
        ready_percent[port] = ready;
      end
      wait_cycles(phase % 3 == 1 ? 150 : 600);
    end
    traffic(0);
    settings();
    wait_quiet();
  endtask

  // Final checks of a run

  task automatic finish_run();
    bit [31:0] value;
    wait_quiet();
    wait_cycles(50);
    apb_expect(REG_ERR_CORRECTED, 0);
    apb_expect(REG_ERR_FATAL, 0);
    apb_expect(REG_LOG_STATUS, 0);
    apb_read(REG_INJECT, value);
    if (value[0] || value[31:7] != 0 || value[3] != 0) begin
      fail($sformatf("INJECT reads %h at the end", value));
    end
    apb_expect(REG_STATUS, 0);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d requests", port, accepted_count[port]);
    end
    $display("memory: %0d fill beats, %0d evicted lines", memory.fill_beats, memory.evict_lines);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test, watchdog_cycles));
    end
  end

  initial begin
    int seed;
    rst_n = 1'b0;
    presetn = 1'b0;
    image = new;
    if ($value$plusargs("test=%s", test)) begin
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test);

    // Apply both resets at power-up and release them apart
    #47.3;
    presetn = 1'b1;
    #19.9;
    rst_n = 1'b1;
    wait_core_ready();

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "partial": test_partial();
      "meet": test_meet();
      "errors": test_errors();
      "tag_error": test_tag_error();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "repair_six": test_repair_six();
      "apb": test_apb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
