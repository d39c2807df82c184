// Niter-L2 response crossbar runs
`timescale 1ns / 1ps

module l2_tb_crossbar (
  input logic clk
);

  import l2_tb_pkg::*;

  // Each port keeps two slots for every slice and two for every column's stores.
  localparam int SLOTS = 2;
  localparam int LINES_PER_SLICE = 4;
  localparam int HOLD_WINDOW = 80;
  localparam int PAIR_LOADS = 600;
  localparam int PAIR_WINDOW = 400;
  localparam real PAIR_RATE_LIMIT = 3.96;

  int taken [PORTS] = '{default: 0};

  // Count responses taken
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (l2_tb.rst_n && l2_tb.rsp_valid[port] && l2_tb.rsp_ready[port]) begin
        taken[port]++;
      end
    end
  end

  // Steps shared with the other runs

  function automatic bit [39:0] address(bit [39:6] line, int beat);
    return l2_tb.tests.address(line, beat);
  endfunction

  function automatic void load(int port, bit [39:0] addr);
    l2_tb.tests.load(port, addr);
  endfunction

  function automatic void store(int port, bit [39:0] addr, bit [127:0] data);
    l2_tb.tests.store(port, addr, data);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 5000);
    l2_tb.tests.wait_quiet(limit);
  endtask

  // Address a random beat of a resident line of one slice
  function automatic bit [39:0] resident(int slice);
    return address(pool[LINES_PER_SLICE * slice + $urandom_range(LINES_PER_SLICE - 1)],
                   $urandom_range(3));
  endfunction

  function automatic int slice_of(completion_t completion);
    return int'(completion.request.addr[8:6]);
  endfunction

  // Wait until a port has sent every planned request
  task automatic wait_sent(int port);
    for (int waited = 0; plan[port].size() > 0 || presenting[port]; waited++) begin
      if (waited > 400) begin
        fail($sformatf("port %0d did not send its %0d planned requests", port, plan[port].size()));
      end
      @(posedge clk);
    end
  endtask

  // Wait until the other ports have no open request
  task automatic wait_others_quiet(int port);
    for (int waited = 0; ; waited++) begin
      bit open = 0;
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && (open_count[other] > 0 || presenting[other])) begin
          open = 1;
        end
      end
      if (!open) begin
        return;
      end
      if (waited > 1000) begin
        fail($sformatf("the ports beside port %0d still have open requests", port));
      end
      @(posedge clk);
    end
  endtask

  // Let a held port's responses settle, then count them as held by the turn check
  task automatic settle(int port, int expected);
    wait_cycles(30);
    if (open_count[port] != expected) begin
      fail($sformatf("port %0d has %0d open requests, expected %0d", port, open_count[port],
                     expected));
    end
    if (!l2_tb.rsp_valid[port]) begin
      fail($sformatf("port %0d offers no response while it holds %0d", port, expected));
    end
    l2_tb.monitor.hold_open(port, SLOTS);
  endtask

  // Hold one port while every slice answers it and the other ports run
  // Each slice sends the port two loads and a store, which its slots take, so the slices must
  // keep answering the other ports.
  task automatic hold_port(int port);
    int earlier [PORTS];
    int order [$];
    $display("crossbar: every slice answers port %0d while its rsp_ready is 0", port);
    for (int slice = 0; slice < SLICES; slice++) begin
      order.push_back(slice);
    end
    order.shuffle();
    ready_percent[port] = 0;
    wait_cycles(2);
    for (int round = 0; round < SLOTS; round++) begin
      foreach (order[i]) begin
        load(port, resident(order[i]));
      end
    end
    foreach (order[i]) begin
      store(port, resident(order[i]), random_beat());
    end
    for (int other = 0; other < PORTS; other++) begin
      generate_traffic[other] = other != port;
    end
    wait_sent(port);
    wait_cycles(20);

    // Check that the other ports keep taking responses
    earlier = taken;
    wait_cycles(HOLD_WINDOW);
    $display("crossbar: ports 0 to 3 took %0d, %0d, %0d and %0d responses in %0d cycles",
             taken[0] - earlier[0], taken[1] - earlier[1], taken[2] - earlier[2],
             taken[3] - earlier[3], HOLD_WINDOW);
    for (int other = 0; other < PORTS; other++) begin
      if (other != port && taken[other] - earlier[other] < HOLD_WINDOW / 2) begin
        fail($sformatf("port %0d took %0d responses in %0d cycles while port %0d was held", other,
                       taken[other] - earlier[other], HOLD_WINDOW, port));
      end
    end
    l2_tb.tests.traffic(0);
    wait_others_quiet(port);
    settle(port, 3 * SLICES);

    // Release the port into random traffic on all ports
    ready_percent[port] = 100;
    l2_tb.tests.traffic(1);
    for (int waited = 0; l2_tb.monitor.held_total(port) > 0; waited++) begin
      if (waited > 200) begin
        fail($sformatf("port %0d still holds %0d of its responses %0d cycles after release", port,
                       l2_tb.monitor.held_total(port), waited));
      end
      @(posedge clk);
    end
    l2_tb.tests.traffic(0);
    wait_quiet();
  endtask

  // Hold one load from each slice, then expect them in slice order
  // The response offered while the port was held leaves first, and the turn then runs on from the
  // slice after it.
  task automatic slice_order(int port);
    int order [$];
    int first;
    $display("crossbar: loads from all slices held at port %0d, sent in slice order", port);
    for (int slice = 0; slice < SLICES; slice++) begin
      order.push_back(slice);
    end
    order.shuffle();
    ready_percent[port] = 0;
    wait_cycles(2);
    foreach (order[i]) begin
      load(port, resident(order[i]));
    end
    wait_sent(port);
    settle(port, SLICES);
    first = l2_tb.monitor.open_source[port][int'(l2_tb.rsp_id[port])];
    finished[port].delete();
    recording = 1;
    ready_percent[port] = 100;
    wait_quiet();
    recording = 0;
    if (finished[port].size() != SLICES) begin
      fail($sformatf("port %0d sent %0d responses, expected %0d", port, finished[port].size(),
                     SLICES));
    end
    for (int i = 0; i < SLICES; i++) begin
      if (slice_of(finished[port][i]) != (first + i) % SLICES) begin
        fail($sformatf("port %0d sent slice %0d as response %0d, expected slice %0d", port,
                       slice_of(finished[port][i]), i, (first + i) % SLICES));
      end
    end
  endtask

  // Hold three stores of each slice at one port, then check that the two slices of each column
  // take the column's store bus in turn. The first two acknowledgements of a column were in its
  // slots before the release and may come from one slice, so the check starts after them.
  task automatic store_turn(int port);
    int column_slices [COLUMNS][$];
    $display("crossbar: stores from all slices held at port %0d, columns taken in turn", port);
    ready_percent[port] = 0;
    wait_cycles(2);
    for (int round = 0; round < 3; round++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        store(port, resident(column), random_beat());
        store(port, resident(column + COLUMNS), random_beat());
      end
    end
    wait_sent(port);
    settle(port, 3 * SLICES);
    finished[port].delete();
    recording = 1;
    ready_percent[port] = 100;
    wait_quiet();
    recording = 0;
    for (int i = 0; i < finished[port].size(); i++) begin
      column_slices[slice_of(finished[port][i]) % COLUMNS].push_back(slice_of(finished[port][i]));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      string sent = "";
      for (int i = 0; i < column_slices[column].size(); i++) begin
        sent = {sent, $sformatf(" %0d", column_slices[column][i])};
      end
      $display("crossbar: column %0d sent the stores of slices%s", column, sent);
      for (int i = SLOTS; i < column_slices[column].size(); i++) begin
        bit other_left = 0;
        for (int later = i + 1; later < column_slices[column].size(); later++) begin
          if (column_slices[column][later] != column_slices[column][i]) begin
            other_left = 1;
          end
        end
        if (column_slices[column][i] == column_slices[column][i - 1] && other_left) begin
          fail($sformatf("column %0d sent port %0d two stores of slice %0d in a row", column,
                         port, column_slices[column][i]));
        end
      end
    end
  endtask

  // Two slices of a column answer two ports at full rate
  task automatic column_pairs();
    int columns [$] = '{0, 1, 2, 3};
    int slices [$];
    longint first;
    longint last;
    real rate;
    columns.shuffle();
    slices = '{columns[0], columns[0] + COLUMNS, columns[1], columns[1] + COLUMNS};
    slices.shuffle();
    $display("crossbar: ports 0 to 3 load from slices %0d, %0d, %0d and %0d alone", slices[0],
             slices[1], slices[2], slices[3]);
    for (int i = 0; i < PAIR_LOADS; i++) begin
      for (int port = 0; port < PORTS; port++) begin
        load(port, resident(slices[port]));
      end
    end
    wait_cycles(100);
    first = l2_tb.tests.total_accepted();
    wait_cycles(PAIR_WINDOW);
    last = l2_tb.tests.total_accepted();
    wait_quiet();
    rate = real'(last - first) / real'(PAIR_WINDOW);
    $display("crossbar: %0.3f requests a cycle with two slices of a column on two ports", rate);
    if (rate < PAIR_RATE_LIMIT) begin
      fail($sformatf("%0.3f requests a cycle from two slices of a column on two ports, below %0.2f",
                     rate, PAIR_RATE_LIMIT));
    end
  endtask

  task automatic prepare();
    l2_tb.tests.settings();
    store_percent = 40;
    partial_percent = 10;
    l2_tb.tests.spread_pool(LINES_PER_SLICE);
    $display("crossbar: warming %0d lines", pool.size());
    l2_tb.tests.warm_pool();
  endtask

  task automatic test_crossbar();
    prepare();
    for (int port = 0; port < PORTS; port++) begin
      slice_order(port);
      hold_port(port);
    end
    store_turn($urandom_range(PORTS - 1));
  endtask

  task automatic test_column_pairs();
    prepare();
    column_pairs();
  endtask

endmodule
