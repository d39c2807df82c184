diff --git a/tb/l2_tb_coverage.sv b/tb/l2_tb_coverage.sv
index 1cecdc6..ae44e6e 100644
--- a/tb/l2_tb_coverage.sv
+++ b/tb/l2_tb_coverage.sv
@@ -678,4 +678,294 @@ module l2_tb_coverage (
     end
   endtask
 
+  // Revision B: repairs written ahead of lookups
+  // A stream of loads from port 0 keeps one copy of a slice busy and carries five stores to rows
+  // with a bad beat in the other copy. Each store is replayed and queues the repair of its row,
+  // which waits until the store has drained into the busy copy. In a second run the fifth store
+  // overwrites its own bad beat and queues nothing. A trigger load then finds a bad beat of its
+  // own, whose repair is the sixth outstanding one in the first run and the fifth in the second,
+  // and the latencies of the stream's loads are compared.
+
+  localparam int PROBE_SETS = 12;
+  localparam int HOLDERS = 5;
+  localparam int STREAM = 32;
+  localparam int STORES_AT = 1;
+  localparam int TRIGGER_AT = 8;
+
+  // The replays of the stores leave a backlog in the slice's request queue, which would hide a
+  // lost grant. Two pauses in a stream of the other copy let the queue drain while it still
+  // issues the stream's lookups, so that copy stays busy until the trigger's repair is queued.
+  localparam int DRAIN_AT = 6;
+  localparam int DRAIN_CYCLES = 3;
+  localparam int SETTLE_AT = 12;
+  localparam int SETTLE_CYCLES = 4;
+
+  // Expect revision B's rule unless +revision=a is given
+  bit revision_b = 1;
+
+  initial begin
+    string revision;
+    if ($value$plusargs("revision=%s", revision)) begin
+      revision_b = revision != "a";
+    end
+  end
+
+  typedef struct {
+    bit [39:4] beat;
+    bit store;
+    bit [15:0] enables;
+  } special_t;
+
+  int ahead_slice;
+  bit ahead_copy;
+  int trial_count;
+  bit [39:6] bad[HOLDERS];
+  bit [39:6] partner[HOLDERS];
+  bit [39:6] trigger_line;
+  bit [39:6] missing_line;
+  bit [39:6] same_probes[PROBE_SETS];
+  bit [39:6] other_probes[PROBE_SETS];
+  bit [39:6] ahead_lines[$];
+
+  function automatic bit [39:6] ahead_line(int set);
+    bit [39:6] line = new_line(set);
+    ahead_lines.push_back(line);
+    return line;
+  endfunction
+
+  function automatic special_t lookup(bit [39:6] line, int beat);
+    special_t value;
+    value.beat = {line, 2'(beat)};
+    value.store = 0;
+    value.enables = '0;
+    return value;
+  endfunction
+
+  function automatic special_t overwrite(bit [39:6] line, int beat, bit [15:0] enables = 16'hFFFF);
+    special_t value;
+    value.beat = {line, 2'(beat)};
+    value.store = 1;
+    value.enables = enables;
+    return value;
+  endfunction
+
+  // Plant a bad beat in the copy under test
+  task automatic plant(bit [39:6] line, int beat);
+    l2_tb.tests.inject(ahead_slice, ahead_copy, 0);
+    store(0, address(line, beat), planted_beat());
+    wait_quiet();
+  endtask
+
+  task automatic corrected(output int count);
+    bit [31:0] value;
+    l2_tb.tests.apb_read(REG_ERR_CORRECTED, value);
+    count = int'(value);
+  endtask
+
+  // Run the stream and give the latency of each probe load in the order of acceptance
+  // Probes read the other copy up to same_from and the bad copy from there on.
+  task automatic probe_stream(special_t specials[int], int same_from, bit paused,
+                              output int latencies[$]);
+    bit probe_line[bit [39:6]];
+    completion_t done[$];
+    foreach (same_probes[i]) begin
+      probe_line[same_probes[i]] = 1;
+      probe_line[other_probes[i]] = 1;
+    end
+    finished[0].delete();
+    recording = 1;
+    for (int i = 0; i < STREAM; i++) begin
+      int gap = !paused ? 0 : i == DRAIN_AT ? DRAIN_CYCLES : i == SETTLE_AT ? SETTLE_CYCLES : 0;
+      if (!specials.exists(i)) begin
+        load(0, address(i < same_from ? other_probes[i % PROBE_SETS] :
+                        same_probes[i % PROBE_SETS], i % 4), gap);
+      end else if (specials[i].store) begin
+        store(0, {specials[i].beat, 4'h0}, random_beat(), specials[i].enables, gap);
+      end else begin
+        load(0, {specials[i].beat, 4'h0}, gap);
+      end
+    end
+    wait_quiet();
+    wait_cycles(40);
+    recording = 0;
+    done = finished[0];
+    done.sort with (item.accepted);
+    latencies.delete();
+    foreach (done[i]) begin
+      if (!done[i].request.write && probe_line.exists(done[i].request.addr[39:6])) begin
+        latencies.push_back(int'(done[i].answered - done[i].accepted));
+      end
+    end
+  endtask
+
+  // Plant the bad beats of one trial, run its stream and read the beats back
+  // The holding stores write one beat of five rows, and the trigger the next beat of the first
+  // row's set. Each trial moves to the next beat.
+  task automatic hold_run(string name, int held, int same_from, special_t more[int],
+                          int reports_min, int reports_max, output int latencies[$]);
+    special_t specials[int] = more;
+    int beat = trial_count % 4;
+    int earlier;
+    int later;
+    trial_count++;
+    for (int i = 0; i < HOLDERS; i++) begin
+      plant(bad[i], beat);
+    end
+    plant(trigger_line, (beat + 1) % 4);
+    l2_tb.tests.wait_injected();
+    wait_cycles(20);
+    corrected(earlier);
+    $display("cycle %0d: repair_ahead: %s", cycle, name);
+    for (int i = 0; i < HOLDERS; i++) begin
+      specials[STORES_AT + i] = overwrite(i < held ? partner[i] : bad[i], beat);
+    end
+    specials[TRIGGER_AT] = lookup(trigger_line, (beat + 1) % 4);
+    probe_stream(specials, same_from, same_from == STREAM, latencies);
+    wait_cycles(30);
+    corrected(later);
+    if (later - earlier < reports_min || later - earlier > reports_max) begin
+      fail($sformatf("repair_ahead: %s made %0d reports, expected %0d to %0d", name,
+                     later - earlier, reports_min, reports_max));
+    end
+
+    // Read the trial's beats back, once every repair is written or dropped
+    // Every beat of a line that the trial adds is read, so that a row written by its fill shows.
+    for (int i = 0; i < HOLDERS; i++) begin
+      load(i % PORTS, address(bad[i], beat));
+      load((i + 1) % PORTS, address(partner[i], beat));
+    end
+    load(0, address(trigger_line, (beat + 1) % 4));
+    foreach (more[i]) begin
+      for (int other = 0; other < 4; other++) begin
+        load(other, address(more[i].beat[39:6], other));
+      end
+    end
+    wait_quiet();
+    wait_cycles(30);
+    corrected(earlier);
+    if (earlier != later) begin
+      fail($sformatf({"repair_ahead: %s, %0d reports in the read back, so a repair was lost or ",
+                      "wrote an old row"}, name, earlier - later));
+    end
+  endtask
+
+  // Compare the probes of a run with six outstanding repairs to one with five
+  // A lost cycle delays every later probe, so the difference may only grow, by the given total.
+  function automatic void compare_streams(string name, int five[$], int six[$], int lost_min,
+                                          int lost_max);
+    string text = "";
+    foreach (six[i]) begin
+      text = {text, $sformatf(" %0d", six[i] - five[i])};
+    end
+    $display("cycle %0d: repair_ahead: %s, probe latency with six repairs less with five:%s",
+             cycle, name, text);
+    if (six.size() != five.size() || six.size() == 0) begin
+      fail($sformatf("repair_ahead: %s, %0d probes answered with six repairs and %0d with five",
+                     name, six.size(), five.size()));
+    end
+    foreach (six[i]) begin
+      int step = six[i] - five[i];
+      if (step < 0 || step > lost_max || (i > 0 && step < six[i - 1] - five[i - 1])) begin
+        fail($sformatf({"repair_ahead: %s, probe %0d took %0d cycles with six repairs, ",
+                        "%0d with five"}, name, i, six[i], five[i]));
+      end
+    end
+    if (six[$] - five[$] < lost_min) begin
+      fail($sformatf("repair_ahead: %s, the probes lost %0d cycles to six repairs, expected %0d",
+                     name, six[$] - five[$], lost_min));
+    end
+  endfunction
+
+  // Repairs ahead of lookups in one copy of one slice
+  task automatic repair_ahead_copy(int slice, bit copy);
+    int other_sets[$];
+    int copy_sets[$];
+    int five[$];
+    int six[$];
+    int latencies[$];
+    special_t none[int];
+    special_t more[int];
+    slice_under_test = slice;
+    ahead_slice = slice;
+    ahead_copy = copy;
+    trial_count = 0;
+    ahead_lines.delete();
+    for (int set = 0; set < SETS; set++) begin
+      if (set % 2 == int'(copy)) begin
+        copy_sets.push_back(set);
+      end else begin
+        other_sets.push_back(set);
+      end
+    end
+    copy_sets.shuffle();
+    other_sets.shuffle();
+    $display("cycle %0d: repair_ahead: copy %0d of slice %0d", cycle, copy, slice);
+
+    // Make the lines resident, each set used once
+    pool.delete();
+    for (int i = 0; i < PROBE_SETS; i++) begin
+      same_probes[i] = new_line(copy_sets.pop_front());
+      other_probes[i] = new_line(other_sets[i]);
+      pool.push_back(same_probes[i]);
+      pool.push_back(other_probes[i]);
+    end
+    for (int i = 0; i < HOLDERS; i++) begin
+      int set = copy_sets.pop_front();
+      bad[i] = ahead_line(set);
+      partner[i] = ahead_line(set);
+      if (i == 0) begin
+        trigger_line = ahead_line(set);
+      end
+      if (i == 1) begin
+        missing_line = new_line(set);
+      end
+    end
+    pool = {pool, ahead_lines};
+    l2_tb.tests.warm_pool();
+    l2_tb.tests.clear_log();
+
+    // Lose exactly one grant to the repair written ahead while the other copy is probed
+    hold_run("other copy probed, five repairs", 4, STREAM, none, 6, 6, five);
+    hold_run("other copy probed, six repairs", 5, STREAM, none, 6, 6, six);
+    compare_streams("other copy probed", five, six, revision_b, revision_b);
+
+    // Delay the next lookup of the bad copy behind the repair
+    // This stream has no pauses, so the backlog hides the lost grant and the probes behind the
+    // waiting lookup lose exactly its cycle.
+    hold_run("bad copy probed, five repairs", 4, TRIGGER_AT + 1, none, 6, 6, five);
+    hold_run("bad copy probed, six repairs", 5, TRIGGER_AT + 1, none, 6, 6, six);
+    compare_streams("bad copy probed", five, six, revision_b, revision_b);
+
+    // Store to the beat whose repair goes ahead, before, with or after the write
+    for (int offset = 4; offset <= 8; offset += 2) begin
+      more.delete();
+      more[TRIGGER_AT + offset] = overwrite(trigger_line, (trial_count + 1) % 4,
+                                            16'($urandom) | 16'h0101);
+      hold_run($sformatf("a store %0d requests behind the trigger", offset), 5, STREAM, more,
+               6, 7, latencies);
+    end
+
+    // Fill another way of a held row while its repair waits
+    // The fill writes the row, and the repair must carry the new way's parity when it is written.
+    more.delete();
+    more[0] = lookup(missing_line, 0);
+    fill_delay_min = 6;
+    fill_delay_max = 6;
+    hold_run("a fill into a held row", 5, STREAM, more, 6, 6, latencies);
+    l2_tb.tests.settings();
+
+    $display("cycle %0d: repair_ahead: %0d trials in copy %0d of slice %0d", cycle, trial_count,
+             copy, slice);
+    l2_tb.tests.clear_log();
+  endtask
+
+  // Six outstanding repairs in copy A of one slice and in copy B of another
+  task automatic test_repair_ahead();
+    $display("cycle %0d: repair_ahead: revision %s rules", cycle, revision_b ? "B" : "A");
+    l2_tb.tests.core_reset();
+    l2_tb.tests.wait_core_ready();
+    repair_ahead_copy(2, 0);
+    repair_ahead_copy(5, 1);
+  endtask
+
 endmodule
diff --git a/tb/l2_tb_tests.sv b/tb/l2_tb_tests.sv
index cd561d3..0fb07b4 100644
--- a/tb/l2_tb_tests.sv
+++ b/tb/l2_tb_tests.sv
@@ -1712,6 +1712,7 @@ module l2_tb_tests (
         "replacement": coverage.test_replacement();
         "repair_depth": coverage.test_repair_depth();
         "repair_burst": coverage.test_repair_burst();
+        "repair_ahead": coverage.test_repair_ahead();
         "log_order": coverage.test_log_order();
         "crossbar": crossbar.test_crossbar();
         "column_pairs": crossbar.test_column_pairs();
