// Niter-L2 testbench package
`timescale 1ns / 1ps
package l2_tb_pkg;

  localparam int PORTS = 4;
  localparam int SLICES = 8;
  localparam int IDS = 64;

  // Response sources at a port: the load responses of the slices, then the columns' stores
  localparam int COLUMNS = 4;
  localparam int SOURCES = SLICES + COLUMNS;

  // APB register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_SCRATCH = 12'h004;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_INJECT = 12'h100;
  localparam bit [11:0] REG_ERR_CORRECTED = 12'h104;
  localparam bit [11:0] REG_ERR_FATAL = 12'h108;
  localparam bit [11:0] REG_LOG_STATUS = 12'h10C;
  localparam bit [11:0] REG_LOG_CLEAR = 12'h110;
  localparam bit [11:0] REG_LOG = 12'h120;
  localparam bit [31:0] ID_VALUE = 32'h4E4C3201;

  typedef struct {
    bit write;
    bit [39:0] addr;
    bit [127:0] wdata;
    bit [15:0] be;
    int gap;
  } request_t;

  typedef struct {
    request_t request;
    int id;
    longint accepted;
    longint answered;
    bit err;
    bit [127:0] data;
  } completion_t;

  // Core clock cycles
  longint cycle = 0;

  // Transfer trace
  bit trace = 0;

  // Monitor state
  bit core_ready = 0;
  bit irq_enabled = 0;

  // Port traffic
  request_t plan[PORTS][$];
  bit presenting[PORTS] = '{default: 0};
  int open_count[PORTS] = '{default: 0};
  longint accepted_count[PORTS] = '{default: 0};
  int gap_percent[PORTS] = '{default: 0};
  int ready_percent[PORTS] = '{default: 100};

  // Generated traffic
  bit generate_traffic[PORTS] = '{default: 0};
  bit [39:6] pool[$];
  int store_percent = 40;
  int partial_percent = 10;

  // Finished requests
  bit recording = 0;
  completion_t finished[PORTS][$];

  // Memory agent settings
  int miss_ready_percent = 100;
  int evict_ready_percent = 100;
  int fill_gap_percent = 0;
  int fill_delay_min = 4;
  int fill_delay_max = 24;
  bit fills_held = 0;
  bit fills_in_order = 0;

  // Beats of a line that the agent may send while fills are held
  bit [3:0] released_beats[bit [39:6]];

  // Lines seen since the last core reset
  bit requested_lines[bit [39:6]];
  bit stored_lines[bit [39:6]];
  int miss_count[bit [39:6]];

  // Stop the run at the first fault
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int response_source(bit write, bit [39:0] addr);
    return write ? SLICES + int'(addr[7:6]) : int'(addr[8:6]);
  endfunction

  function automatic string source_name(int source);
    if (source < SLICES) begin
      return $sformatf("slice %0d", source);
    end
    return $sformatf("column %0d", source - SLICES);
  endfunction

  function automatic bit [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Make initial memory contents
  function automatic bit [127:0] initial_beat(bit [39:4] beat);
    bit [31:0] word;
    bit [127:0] value;
    for (int i = 0; i < 4; i++) begin
      word = beat[35:4] ^ {beat[39:36], 28'h0} ^ (i * 32'h9E3779B9);
      word = word ^ (word >> 16);
      word = word * 32'h85EBCA6B;
      word = word ^ (word >> 13);
      word = word * 32'hC2B2AE35;
      word = word ^ (word >> 16);
      value[32*i +: 32] = word;
    end
    return value;
  endfunction

  class store_record;
    int port;
    longint accepted;
    longint answered = -1;
    bit [127:0] data;
    bit [15:0] enables;
  endclass

  class beat_history;
    bit [127:0] base;
    bit pruned = 0;
    store_record stores[$];
  endclass

  // Reference memory image
  class memory_image;
    bit [127:0] backing[bit [39:4]];
    beat_history histories[bit [39:4]];
    bit fatal_rows[bit [14:4]];
    bit doubtful_rows[bit [14:4]];
    store_record records[int];
    int open_loads[longint];
    int next_handle = 0;

    function bit [127:0] memory_beat(bit [39:4] beat);
      if (backing.exists(beat)) begin
        return backing[beat];
      end
      return initial_beat(beat);
    endfunction

    function void write_memory(bit [39:4] beat, bit [127:0] data);
      backing[beat] = data;
    endfunction

    // Keep only memory across a core reset
    function void core_reset();
      histories.delete();
      fatal_rows.delete();
      doubtful_rows.delete();
      records.delete();
      open_loads.delete();
    endfunction

    function void load_opened(longint accepted);
      if (open_loads.exists(accepted)) begin
        open_loads[accepted]++;
      end else begin
        open_loads[accepted] = 1;
      end
    endfunction

    function void load_closed(longint accepted);
      if (open_loads.exists(accepted)) begin
        open_loads[accepted]--;
        if (open_loads[accepted] == 0) begin
          open_loads.delete(accepted);
        end
      end
    endfunction

    function int add_store(int port, longint accepted, bit [39:0] addr, bit [127:0] data,
                           bit [15:0] enables);
      beat_history history;
      store_record record;
      if (!histories.exists(addr[39:4])) begin
        history = new;
        history.base = memory_beat(addr[39:4]);
        histories[addr[39:4]] = history;
      end
      history = histories[addr[39:4]];
      record = new;
      record.port = port;
      record.accepted = accepted;
      record.data = data;
      record.enables = enables;
      history.stores.push_back(record);
      records[next_handle] = record;
      if (history.stores.size() > 24) begin
        prune(history);
      end
      next_handle++;
      return next_handle - 1;
    endfunction

    function void answer_store(int handle, longint answered);
      if (records.exists(handle)) begin
        records[handle].answered = answered;
        records.delete(handle);
      end
    endfunction

    // Forget a store that failed
    function void cancel_store(int handle, bit [39:4] beat);
      beat_history history = histories[beat];
      foreach (history.stores[i]) begin
        if (history.stores[i] == records[handle]) begin
          history.stores.delete(i);
          break;
        end
      end
      records.delete(handle);
    endfunction

    // Certain order of two stores
    static function bit follows(store_record first, store_record second);
      if (second.port == first.port && second.accepted > first.accepted) begin
        return 1;
      end
      return first.answered >= 0 && first.answered < second.accepted;
    endfunction

    // Certain order of store and load
    static function bit precedes(store_record store, int port, longint accepted);
      if (store.port == port && store.accepted < accepted) begin
        return 1;
      end
      return store.answered >= 0 && store.answered < accepted;
    endfunction

    // Possible order of store and load
    static function bit may_precede(store_record store, int port, longint accepted,
                                    longint answered);
      if (store.port == port && store.accepted > accepted) begin
        return 0;
      end
      return store.accepted < answered;
    endfunction

    // Prune hidden stores
    function void prune(beat_history history);
      longint horizon;
      store_record kept[$];
      if (open_loads.size() > 0) begin
        void'(open_loads.first(horizon));
      end else begin
        horizon = cycle;
      end
      foreach (history.stores[i]) begin
        bit hidden = 1;
        for (int k = 0; k < 16; k++) begin
          bit covered = 0;
          if (!history.stores[i].enables[k]) begin
            continue;
          end
          foreach (history.stores[j]) begin
            store_record later = history.stores[j];
            if (later.enables[k] && follows(history.stores[i], later) && later.answered >= 0 &&
                later.answered < horizon) begin
              covered = 1;
            end
          end
          if (!covered) begin
            hidden = 0;
          end
        end
        if (hidden) begin
          history.pruned = 1;
        end else begin
          kept.push_back(history.stores[i]);
        end
      end
      history.stores = kept;
    endfunction

    // A byte may hold the base value or any store that some serial order puts last before
    // the load.
    function bit byte_allowed(beat_history history, int port, longint accepted, longint answered,
                              int k, bit [7:0] value);
      bit base_visible = 1;
      foreach (history.stores[i]) begin
        if (history.stores[i].enables[k] && precedes(history.stores[i], port, accepted)) begin
          base_visible = 0;
        end
      end
      if (base_visible && history.base[8*k +: 8] == value) begin
        return 1;
      end
      foreach (history.stores[i]) begin
        store_record store = history.stores[i];
        bit hidden = 0;
        if (!store.enables[k] || store.data[8*k +: 8] != value) begin
          continue;
        end
        if (!may_precede(store, port, accepted, answered)) begin
          continue;
        end
        foreach (history.stores[j]) begin
          store_record later = history.stores[j];
          if (j != i && later.enables[k] && follows(store, later) &&
              precedes(later, port, accepted)) begin
            hidden = 1;
          end
        end
        if (!hidden) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string describe(beat_history history, int k);
      string text = $sformatf("base %h", history.base[8*k +: 8]);
      foreach (history.stores[i]) begin
        if (history.stores[i].enables[k]) begin
          text = {text, $sformatf(", port %0d accepted %0d answered %0d byte %h",
                  history.stores[i].port, history.stores[i].accepted,
                  history.stores[i].answered, history.stores[i].data[8*k +: 8])};
        end
      end
      return text;
    endfunction

    function string check_load(int port, longint accepted, longint answered, bit [39:0] addr,
                               bit [127:0] data);
      beat_history history;
      if (!histories.exists(addr[39:4])) begin
        if (data != memory_beat(addr[39:4])) begin
          return $sformatf("port %0d load %h accepted %0d returned %h, memory holds %h", port,
                           addr, accepted, data, memory_beat(addr[39:4]));
        end
        return "";
      end
      history = histories[addr[39:4]];
      for (int k = 0; k < 16; k++) begin
        if (!byte_allowed(history, port, accepted, answered, k, data[8*k +: 8])) begin
          return {$sformatf("port %0d load %h accepted %0d returned %h, ", port, addr, accepted,
                            data),
                  $sformatf("byte %0d = %h fits no order (%s)", k, data[8*k +: 8],
                            describe(history, k))};
        end
      end
      return "";
    endfunction

    // Check evicted bytes
    function string check_evict(bit [39:4] beat, bit [127:0] data);
      beat_history history;
      if (!histories.exists(beat)) begin
        if (data != memory_beat(beat)) begin
          return $sformatf("evict of %h beat %0d sent %h, memory holds %h", {beat[39:6], 6'h0},
                           beat[5:4], data, memory_beat(beat));
        end
        return "";
      end
      history = histories[beat];
      if (history.pruned) begin
        return "";
      end
      for (int k = 0; k < 16; k++) begin
        bit found = history.base[8*k +: 8] == data[8*k +: 8];
        foreach (history.stores[i]) begin
          if (history.stores[i].enables[k] && history.stores[i].data[8*k +: 8] == data[8*k +: 8])
          begin
            found = 1;
          end
        end
        if (!found) begin
          return $sformatf("evict of %h beat %0d sent %h, byte %0d was never stored (%s)",
                           {beat[39:6], 6'h0}, beat[5:4], data, k, describe(history, k));
        end
      end
      return "";
    endfunction
  endclass

  memory_image image;

endpackage
