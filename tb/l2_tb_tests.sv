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

  localparam int LOAD_HIT_LIMIT = 9;
  localparam int WINDOW = 2000;
  localparam real REQUEST_RATE_LIMIT = 3.96;

  typedef struct {
    int slice;
    int set;
    int beat;
    bit copy;
    bit kind;
    bit fatal;
  } report_t;

  string test = "workload";
  longint watchdog_cycles = 30000;

  l2_tb_review review (
    .clk (clk)
  );

  l2_tb_coverage coverage (
    .clk (clk)
  );

  l2_tb_crossbar crossbar (
    .clk (clk)
  );

  l2_tb_hazards hazards (
    .clk  (clk),
    .pclk (pclk)
  );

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

  // Pick pool lines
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

  // Make pool lines resident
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

  // Run and check one access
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

  // Check counters and log
  // Expected reports come in order, any number of times in any order, or once each in any order.
  typedef enum {IN_ORDER, REPEATED, ANY_ORDER} order_t;

  task automatic check_log(report_t expected[$], int corrected_min, int corrected_max,
                           int fatal_min, int fatal_max, order_t order, int earlier = 0);
    bit [31:0] corrected;
    bit [31:0] fatal_count;
    bit [31:0] status;
    bit [31:0] entry;
    int next;
    int reports;
    int held;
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
    held = int'(status[3:0]);
    if (status[31:9] != 0 || status[7:4] != 0 || held > 8 || held > reports ||
        (held == 0 && reports > 0) || status[8] != (held < reports)) begin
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
    repeat (6) @(posedge pclk);
    if (apb_irq != expected) begin
      fail($sformatf("apb_irq is %0d, expected %0d", apb_irq, expected));
    end
  endtask

  // Make and find a data error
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

  // Make and find a tag error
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

  // Sustained workload
  task automatic test_workload();
    real rate;
    spread_pool(16);
    $display("workload: warming %0d lines", pool.size());
    warm_pool();

    // Measure half loads and half stores, then loads alone
    store_percent = 50;
    partial_percent = 10;
    measure("requests_per_cycle", 1, rate);
    if (rate < REQUEST_RATE_LIMIT) begin
      fail($sformatf("%0.3f requests a cycle, below %0.2f", rate, REQUEST_RATE_LIMIT));
    end
    store_percent = 0;
    measure("requests_per_cycle_loads", 0, rate, WINDOW / 2);
    store_percent = 40;
  endtask

  task automatic measure(string figure, bit window, output real rate, input int length = WINDOW);
    longint first;
    longint last;
    traffic(1);
    wait_cycles(300);
    $display("workload: %s over %0d cycles", figure, length);
    if (window) begin
      $display("FIGURE window_start_ns %0.1f", $realtime);
    end
    first = total_accepted();
    wait_cycles(length);
    last = total_accepted();
    if (window) begin
      $display("FIGURE window_end_ns %0.1f", $realtime);
    end
    traffic(0);
    wait_quiet();
    rate = real'(last - first) / real'(length);
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  // Load-hit latency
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
          if (cycles > LOAD_HIT_LIMIT) begin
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

  // Misses and dirty victims
  task automatic test_misses();
    bit [39:6] lines[$];
    bit [39:6] hits[$];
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

    $display("misses: all ports into one slice with slow memory");
    spread_pool(32, 6, 1);
    settings(90);
    miss_ready_percent = 50;
    fill_delay_min = 20;
    fill_delay_max = 80;
    store_percent = 40;
    partial_percent = 20;
    traffic(1);
    wait_cycles(600);
    traffic(0);
    wait_quiet();
    settings();

    $display("misses: five lines of one set from all ports at once, in each slice");
    for (int round = 0; round < SLICES; round++) begin
      int slice = round;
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

    // Every slice opens four misses with stores, then loads resident lines of the same four tags
    // in other sets, which are other lines and must not wait for the fills. Each round sends one
    // load to each slice, so that every load finds its slice's request queue empty.
    $display("misses: stores, and hits on their tags, answered while fills are held");
    lines.delete();
    hits.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      int sets[$];
      for (int set = 0; set < 64; set++) begin
        sets.push_back(set);
      end
      sets.shuffle();
      for (int k = 0; k < 4; k++) begin
        bit [24:0] tag = random_tag();
        lines.push_back(line_at(slice, sets[k], tag));
        hits.push_back(line_at(slice, sets[k + 4], tag));
        load(slice % PORTS, address(hits[$], k));
      end
    end
    wait_quiet();
    fills_held = 1;
    foreach (lines[i]) begin
      store(i / 4 % PORTS, address(lines[i], i % 4), random_beat());
    end
    wait_answered("stores to missing lines");
    for (int k = 0; k < 4; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        load(slice % PORTS, address(hits[4 * slice + k], (k + 1) % 4));
      end
      wait_answered("hits on the tags of open misses");
    end
    fills_held = 0;
    wait_quiet();
    foreach (lines[i]) begin
      load(i % PORTS, address(lines[i], i % 4));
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

  // Wait for every response while fills are held
  task automatic wait_answered(string what);
    for (int waited = 0; total_open() > 0 || plan_left(); waited++) begin
      if (waited > 300) begin
        fail($sformatf("%s were not answered ahead of their fills", what));
      end
      @(posedge clk);
    end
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

  // Partial stores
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

  // Meetings on one beat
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

    // Every port sends three requests to one slice, then one to another. The ports that lose
    // the first slice then compete for the second, which no port's oldest request asks for.
    $display("meet: all ports crowding one slice, with every fourth request to another");
    spread_pool(4);
    warm_pool();
    for (int round = 0; round < 2 * SLICES; round++) begin
      int first = round % SLICES;
      int second = (first + 1 + $urandom_range(SLICES - 2)) % SLICES;
      for (int i = 0; i < 16; i++) begin
        for (int port = 0; port < PORTS; port++) begin
          int slice = i % 4 == 3 ? second : first;
          addr = address(pool[4 * slice + (port + i) % 4], $urandom_range(3));
          case ($urandom_range(3))
            0: store(port, addr, random_beat());
            1: store(port, addr, random_beat(), 16'($urandom) | 16'h0100);
            default: load(port, addr);
          endcase
        end
      end
      wait_quiet();
    end

    // Read two slices of different columns, then two of one column
    for (int other = 7; other >= 4; other -= 3) begin
      $display("meet: all ports reading slices 0 and %0d while rsp_ready toggles", other);
      spread_pool(4, 0, 1);
      lines_of_slice(other, 4);
      warm_pool();
      settings(50);
      store_percent = 0;
      traffic(1);
      wait_cycles(400);
      traffic(0);
      wait_quiet();
      settings();
      store_percent = 40;
    end

    // Let the slice's responses back up, then release them at different rates per port
    $display("meet: loads and stores into slice 0 while responses are held");
    spread_pool(8, 0, 1);
    warm_pool();
    settings(0);
    store_percent = 30;
    traffic(1);
    for (int phase = 0; phase < 6; phase++) begin
      for (int port = 0; port < PORTS; port++) begin
        ready_percent[port] = phase % 2 == 0 ? 0 : 20 + 20 * port;
      end
      wait_cycles(60);
    end
    traffic(0);
    settings();
    wait_quiet();
    store_percent = 40;
  endtask

  function automatic void lines_of_slice(int slice, int count);
    for (int i = 0; i < count; i++) begin
      pool.push_back(line_at(slice, 8 * i + $urandom_range(7), random_tag()));
    end
  endfunction

  // Data errors and replays
  task automatic test_errors();
    report_t found;
    report_t expected[$];
    bit [31:0] counted;
    bit [39:6] line;
    bit [39:6] other;
    spread_pool(6, 0, 1);
    warm_pool();
    clear_log();

    $display("errors: data error in each copy, replayed and repaired");
    for (int copy = 0; copy < 2; copy++) begin
      line = line_at(0, 2 * $urandom_range(31) + copy, random_tag());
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

    $display("errors: injection into the parity byte of each way");
    for (int copy = 0; copy < 2; copy++) begin
      bit [39:6] lines[$];
      int set = free_set(0, copy);
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_at(0, set, random_tag()));
        load(i, address(lines[i], 0));
      end
      wait_quiet();
      expected.delete();
      foreach (lines[i]) begin
        data_error(lines[i], i, found);
        expected.push_back(found);
      end
      check_log(expected, 4, 4, 0, 0, IN_ORDER);
      check_distinct_ways(4);
      clear_log();
    end

    // A store to way 2 or 3 finds a bad tag in way 0 or 1 and queues its repair, which waits for
    // the busy copy. The store's drains write only their own way's tag entry, so the repair must
    // still be written.
    begin
      bit [39:6] lines[$];
      int set;
      int way = $urandom_range(1);
      int beat = $urandom_range(3);
      review.pick_set(6, 0, 4, set, lines);
      $display("errors: a store to way %0d of slice 6, set %0d, with a bad tag in way %0d", way + 2,
               set, way);
      warm_pool();
      review.fill_ways(lines);
      inject(6, 0, 1);
      store(0, address(lines[way], $urandom_range(3)), random_beat());
      wait_quiet();
      wait_injected();
      store_percent = 0;
      traffic(1, 1, 3);
      wait_cycles(20);
      store(0, address(lines[way + 2], beat), random_beat(), 16'h0FF0);
      wait_cycles(100);
      traffic(0);
      wait_quiet();
      wait_cycles(30);
      store_percent = 40;
      review.read_back(lines);
      wait_cycles(30);
      expected = '{report(lines[way], beat, 0, 1, 0)};
      check_log(expected, 1, 1, 0, 0, IN_ORDER);
      clear_log();
    end

    $display("errors: a store to the bad beat one cycle behind the load");
    for (int variant = 0; variant < 5; variant++) begin
      int beat = $urandom_range(3);
      bit busy = variant >= 3;
      int storing = variant == 1 || variant == 4 ? 0 : 1;
      int slice = variant % 2 == 0 ? 0 : 2;
      line = line_at(slice, 2 * $urandom_range(31), random_tag());
      spread_pool(8, slice, 1, 0, int'(line[14:9]));
      warm_pool();
      load(0, address(line, beat));
      wait_quiet();

      // Plant the error in copy A
      inject(slice, 0, 0);
      store(0, address(line, beat), random_beat());
      wait_quiet();
      wait_injected();

      // Load the beat and store to it one cycle later, with copy A idle or busy
      store_percent = 0;
      traffic(busy, 2, 3);
      wait_cycles(20);
      load(0, address(line, beat));
      store(storing, address(line, beat), random_beat(), variant % 3 == 2 ? 16'h0FF0 : 16'hFFFF,
            1);
      wait_cycles(100);
      traffic(0);
      wait_quiet();
      wait_cycles(40);
      store_percent = 40;

      // Read it back twice
      // The store may drop the repair and leave the error for the first read to find.
      load(2, address(line, beat));
      wait_quiet();
      wait_cycles(40);
      apb_read(REG_ERR_CORRECTED, counted);
      load(3, address(line, beat));
      wait_quiet();
      wait_cycles(30);
      expected = '{report(line, beat, 0, 0, 0)};
      check_log(expected, 1, int'(counted), 0, 0, REPEATED);
      clear_log();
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

  // Pick a set of the slice that no pool line uses
  function automatic int free_set(int slice, bit copy);
    int set;
    bit used;
    do begin
      set = 2 * $urandom_range(31) + copy;
      used = 0;
      foreach (pool[i]) begin
        if (int'(pool[i][8:6]) == slice && int'(pool[i][14:9]) == set) begin
          used = 1;
        end
      end
    end while (used);
    return set;
  endfunction

  // Check that the first entries of the log name different ways
  task automatic check_distinct_ways(int count);
    bit [31:0] entry;
    bit seen[int];
    for (int i = 0; i < count; i++) begin
      apb_read(REG_LOG + 12'(4 * i), entry);
      if (seen.exists(int'(entry[4:3]))) begin
        fail($sformatf("LOG_%0d is %h, a way that an earlier entry already names", i, entry));
      end
      seen[int'(entry[4:3])] = 1;
    end
  endtask

  // Check a beat with both copies bad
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

  // Tag and data errors whose repairs meet refills of the same way
  task automatic test_tag_error();
    report_t expected[$];
    bit [39:6] old_lines[$];
    bit [39:6] new_lines[$];
    bit [31:0] counted;

    for (int round = 0; round < 3; round++) begin
      bit copy = round[0];
      bit kind = round < 2;
      int slice = 3 + round;
      int set = 2 * $urandom_range(31) + copy;
      $display("tag_error: %s error in copy %0d, slice %0d, set %0d", kind ? "tag" : "data", copy,
               slice, set);
      old_lines.delete();
      new_lines.delete();
      for (int i = 0; i < 4; i++) begin
        old_lines.push_back(line_at(slice, set, random_tag()));
        new_lines.push_back(line_at(slice, set, random_tag()));
      end
      spread_pool(8, slice, 1, int'(copy), set);
      warm_pool();
      for (int i = 1; i < 4; i++) begin
        load(i, address(old_lines[i], 0));
        store(i, address(old_lines[i], i), random_beat());
      end
      wait_quiet();
      wait_cycles(50);
      clear_log();

      // Plant the error, a tag with the fill or a beat with a drain
      if (kind) begin
        inject(slice, copy, 1);
        load(0, address(old_lines[0], 0));
      end else begin
        load(0, address(old_lines[0], 0));
        wait_quiet();
        inject(slice, copy, 0);
        store(0, address(old_lines[0], 1), random_beat());
      end
      wait_quiet();
      wait_injected();

      // Refill every way while the repair waits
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

      // Read back all lines twice
      // A dropped repair may leave the error for the first read back to find.
      for (int pass = 0; pass < 2; pass++) begin
        apb_read(REG_ERR_CORRECTED, counted);
        for (int i = 0; i < 4; i++) begin
          for (int beat = 0; beat < 4; beat++) begin
            load(beat, address(new_lines[i], beat));
            load((beat + 1) % PORTS, address(old_lines[i], beat));
          end
        end
        wait_quiet();
        wait_cycles(60);
      end
      expected = '{report(line_at(slice, set, 0), kind ? -1 : 1, copy, kind, 0)};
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

  // Core reset in traffic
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

  // Resets during APB accesses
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

      // Check refused accesses during reset
      during_core_reset(write);
      wait_core_ready();
      apb_expect(REG_STATUS, 0);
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

      // Alternate the first access's domain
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

  // Run an access that may fail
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

  // Access registers during core reset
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

  // Repair queue past six entries
  task automatic test_repair_six();
    bit [39:6] lines[$];
    bit [39:6] neighbours[$];
    bit [39:6] holders[$];
    report_t expected[$];
    bit [31:0] counted;
    bit [31:0] recounted;
    int slice;
    string busy[5] = '{"loads", "stores to other rows", "stores to the same rows", "loads",
                       "loads, rows held by stores that wait for fills"};
    string kinds[2] = '{"beats", "tags"};
    for (int round = 0; round < 5; round++) begin
      bit copy = round == 1 || round == 2;
      bit kind = round == 3;
      slice = round % 2 == 0 ? 4 : 3;
      $display("repair_six: seven bad %s in copy %0d of slice %0d, %s", kinds[kind], copy, slice,
               busy[round]);
      lines.delete();
      neighbours.delete();
      holders.delete();
      spread_pool(31, slice, 1, int'(copy));
      for (int i = 0; i < 7; i++) begin
        lines.push_back(pool[i]);
        neighbours.push_back(line_at(slice, int'(pool[i][14:9]), random_tag()));
      end
      if (round == 2) begin
        pool = neighbours;
      end else begin
        pool = pool[7:$];
      end
      foreach (lines[i]) begin
        pool.push_back(lines[i]);
      end
      warm_pool();
      pool = pool[0:$ - 7];
      clear_log();

      // Plant seven bad beats or tags
      // A store drain always writes the tag entry, so it carries a tag injection too.
      foreach (lines[i]) begin
        inject(slice, copy, kind);
        store(0, address(lines[i], i % 4), random_beat());
        wait_quiet();
        wait_injected();
      end

      // Hold four of the rows with stores to missing lines, whose repairs then wait for the fills
      if (round == 4) begin
        fills_held = 1;
        for (int i = 0; i < 4; i++) begin
          holders.push_back(line_at(slice, int'(lines[i][14:9]), random_tag()));
          store(i, address(holders[i], i % 4), random_beat());
        end
        wait_answered("stores to missing lines");
      end

      // Find them together while the copy is busy, so that their repairs queue up
      store_percent = round == 1 || round == 2 ? 50 : 0;
      partial_percent = 30;
      traffic(1);
      wait_cycles(20);
      foreach (lines[i]) begin
        load(i % PORTS, address(lines[i], i % 4));
      end

      // Store to other rows of the bad lines while their repairs wait
      if (round == 1) begin
        foreach (lines[i]) begin
          store(i % PORTS, address(lines[i], (i + 1) % 4), random_beat());
        end
      end
      wait_cycles(150);
      fills_held = 0;
      traffic(0);
      wait_quiet();
      wait_cycles(60);
      store_percent = 40;
      partial_percent = 10;
      expected.delete();
      foreach (lines[i]) begin
        expected.push_back(report(lines[i], i % 4, copy, kind, 0));
      end
      if (round != 2) begin
        check_log(expected, 7, 7, 0, 0, ANY_ORDER);
      end else begin
        check_log(expected, 7, 1000, 0, 0, REPEATED);
      end

      // Read back all lines, and the lines that the held stores brought in beside them
      // A store to a row drops its waiting repair, which may leave the error for the first read
      // back to find, so after the last round only the second read back must be clean.
      for (int pass = 0; pass < (round == 2 ? 2 : 1); pass++) begin
        apb_read(REG_ERR_CORRECTED, counted);
        foreach (lines[i]) begin
          for (int beat = 0; beat < 4; beat++) begin
            load((i + beat) % PORTS, address(lines[i], beat));
            load((i + beat + 1) % PORTS, address(pool[i], beat));
          end
        end
        foreach (holders[i]) begin
          for (int beat = 0; beat < 4; beat++) begin
            load((i + beat + 2) % PORTS, address(holders[i], beat));
          end
        end
        wait_quiet();
        wait_cycles(30);
      end
      apb_read(REG_ERR_CORRECTED, recounted);
      if (recounted != counted) begin
        fail($sformatf("%0d more reports after the repairs should have been written",
                       recounted - counted));
      end
      clear_log();
    end
  endtask

  // Registers, log and interrupt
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

    $display("apb: four slices report in the same cycles");
    expected.delete();
    for (int slice = 4; slice < 8; slice++) begin
      bit [39:6] line = pool[4 * slice + 2];
      inject(slice, line[9], 0);
      store(0, address(line, slice % 4), random_beat());
      wait_quiet();
      wait_injected();
      expected.push_back(report(line, slice % 4, line[9], 0, 0));
    end
    for (int slice = 4; slice < 8; slice++) begin
      load(slice - 4, address(pool[4 * slice + 2], slice % 4));
    end
    wait_quiet();
    wait_cycles(30);
    check_log(expected, 4, 4, 0, 0, ANY_ORDER);
    apb_write(REG_LOG_CLEAR, 32'h3);

    $display("apb: a second INJECT write replaces the first");
    inject(int'(pool[6][8:6]), pool[6][9], 0);
    data_error(pool[10], 3, found);
    store(2, address(pool[6], 0), random_beat());
    load(3, address(pool[6], 0));
    wait_quiet();
    wait_cycles(30);
    expected = '{found};
    check_log(expected, 1, 1, 0, 0, IN_ORDER);
    apb_write(REG_LOG_CLEAR, 32'h3);
  endtask

  // Mixed random traffic
  task automatic test_random();
    bit [31:0] counted;
    bit [31:0] recounted;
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

      // Arm errors in copy A only, so that no beat ends with both copies bad
      if (phase % 3 == 1) begin
        wait_cycles(150);
      end else begin
        for (int i = 0; i < 5; i++) begin
          inject(3 + i % 2, 0, phase == 3 && i == 2);
          wait_cycles(40);
        end
      end
    end
    traffic(0);
    settings();
    wait_quiet();
    apb_write(REG_INJECT, 0);

    // Read back every line twice; the second read back must find no error
    for (int pass = 0; pass < 2; pass++) begin
      apb_read(REG_ERR_CORRECTED, counted);
      foreach (pool[i]) begin
        for (int beat = 0; beat < 4; beat++) begin
          load((i + beat) % PORTS, address(pool[i], beat));
        end
      end
      wait_quiet();
      wait_cycles(60);
    end
    apb_read(REG_ERR_CORRECTED, recounted);
    $display("random: %0d errors reported", counted);
    if (recounted != counted) begin
      fail($sformatf("%0d reports in the second read back", recounted - counted));
    end
    apb_expect(REG_ERR_FATAL, 0);
    apb_write(REG_LOG_CLEAR, 32'h3);
  endtask

  // Final checks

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

  typedef string name_list_t[$];

  // Split a comma-separated list of tests
  function automatic name_list_t test_names(string list);
    name_list_t names;
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    return names;
  endfunction

  initial begin
    int seed;
    name_list_t names;
    longint allowance;
    // Judge the design's assertions only once the power-up reset has acted: from a random start
    // the slices' registered reset holds its start value for the first edges, and their state is
    // not yet defined.
    $assertoff;

    rst_n = 1'b1;
    presetn = 1'b1;
    image = new;
    if ($value$plusargs("test=%s", test)) begin
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test);

    // Assert the power-up resets with a falling edge
    // The reset synchronisers clear on that edge. A reset that starts low gives none, and they
    // would keep their start value up to the first clock edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Release the power-up resets
    #47.2;
    presetn = 1'b1;
    #19.9;
    rst_n = 1'b1;
    $asserton;
    wait_core_ready();

    // Allow each test about twice its length
    names = test_names(test);
    allowance = 0;
    foreach (names[i]) begin
      case (names[i])
        "workload", "latency", "misses", "partial", "meet", "core_reset", "random":
          allowance += 15000;
        "clear_lost":
          allowance += 80000;
        default: allowance += 30000;
      endcase
    end
    watchdog_cycles = allowance;

    // Run the tests in the order given
    foreach (names[i]) begin
      $display("test %s begins", names[i]);
      case (names[i])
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
        "power_up_parity": review.test_power_up_parity();
        "two_way_errors": review.test_two_way_errors();
        "victim_store": review.test_victim_store();
        "evict_order": review.test_evict_order();
        "drain_copies": review.test_drain_copies();
        "drain_merge": review.test_drain_merge();
        "loads_random": review.test_loads_random();
        "stores_random": review.test_stores_random();
        "replacement": coverage.test_replacement();
        "repair_depth": coverage.test_repair_depth();
        "repair_burst": coverage.test_repair_burst();
        "log_order": coverage.test_log_order();
        "crossbar": crossbar.test_crossbar();
        "column_pairs": crossbar.test_column_pairs();
        "port_order": hazards.test_port_order();
        "port_order_random": hazards.test_port_order_random();
        "row_image": hazards.test_row_image();
        "clear_report": hazards.test_clear_report();
        "clear_lost": hazards.test_clear_lost();
        "slice_rate": hazards.test_slice_rate();
        default: fail($sformatf("unknown test %s", names[i]));
      endcase
    end

    finish_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
