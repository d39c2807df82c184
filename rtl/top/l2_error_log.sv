// Error log and counters
module l2_error_log
  import l2_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  // reports from the slices
  input  logic [SLICES-1:0]             err_valid,
  input  logic [SLICES-1:0]             err_copy,
  input  logic [SLICES-1:0]             err_tag,
  input  logic [SLICES-1:0]             err_fatal,
  input  logic [SLICES-1:0][5:0]        err_set,
  input  logic [SLICES-1:0][1:0]        err_way,
  input  logic [SLICES-1:0][1:0]        err_beat,
  // register side
  input  logic                          log_clear,
  input  logic                          counter_clear,
  output logic [LOG_ENTRIES-1:0][15:0]  log_entry,
  output logic [3:0]                    log_count,
  output logic                          log_overflow,
  output logic                          log_not_empty,
  output logic [31:0]                   corrected_count,
  output logic [31:0]                   fatal_count
);

  // entry layout as read at LOG_i bits 16:1
  typedef struct packed {
    logic                  fatal;
    logic                  tag;
    logic                  copy;
    logic [SLICE_BITS-1:0] slice;
    logic [5:0]            set;
    logic [1:0]            way;
    logic [1:0]            beat;
  } report_t;

  logic [SLICES-1:0]             corrected_seen;
  logic [SLICES-1:0]             fatal_seen;
  logic [3:0]                    corrected_added;
  logic [3:0]                    fatal_added;
  logic [SLICES-1:0]             held;
  logic [SLICES-1:0]             held_new;
  logic [SLICES-1:0]             live;
  report_t [SLICES-1:0]          held_report;
  logic [SLICES-1:0]             hold_load;
  logic [SLICES-1:0]             lost;
  logic                          lost_last;
  logic [SLICES-1:0][SLICES-1:0] goes_before;
  logic [SLICES-1:0][SLICES-1:0] ahead;
  logic [SLICES-1:0]             pick;
  logic                          picked;
  report_t                       picked_report;
  logic [3:0]                    count_base;
  logic                          log_full;
  logic                          log_write;
  logic [LOG_ENTRIES-1:0]        entry_write;
  logic                          counter_clock;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] added);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(added);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // count every report
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_seen <= '0;
      fatal_seen <= '0;
    end else begin
      corrected_seen <= err_valid & ~err_fatal;
      fatal_seen <= err_valid & err_fatal;
    end
  end

  always_comb begin
    corrected_added = '0;
    fatal_added = '0;
    for (int s = 0; s < SLICES; s++) begin
      corrected_added = corrected_added + 4'(corrected_seen[s]);
      fatal_added = fatal_added + 4'(fatal_seen[s]);
    end
  end

  l2_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (!reset_n || counter_clear || (|corrected_seen) || (|fatal_seen)),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  // Count the reports of a clear's cycle after the clear, as the log writes them
  always_ff @(posedge counter_clock) begin
    if (!reset_n) begin
      corrected_count <= '0;
      fatal_count <= '0;
    end else if (counter_clear) begin
      corrected_count <= 32'(corrected_added);
      fatal_count <= 32'(fatal_added);
    end else begin
      corrected_count <= saturating_add(corrected_count, corrected_added);
      fatal_count <= saturating_add(fatal_count, fatal_added);
    end
  end

  // Each slice has one holding register. A report that finds it still full is lost. A clear
  // drops the reports held since before its cycle, because the counters took them before it,
  // and keeps the OVERFLOW of a report lost in the cycle before it, which they take after it.
  assign live = log_clear ? held & held_new : held;
  assign hold_load = err_valid & (~live | pick);
  assign lost = err_valid & live & ~pick;

  // The oldest held report is logged first, and reports of one cycle in slice order.
  // For each pair of slices one bit says that the lower one goes first.
  for (genvar s = 0; s < SLICES; s++) begin : holding
    logic    hold_clock;
    report_t stored;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[s]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      stored.fatal <= err_fatal[s];
      stored.tag <= err_tag[s];
      stored.copy <= err_copy[s];
      stored.slice <= SLICE_BITS'(s);
      stored.set <= err_set[s];
      stored.way <= err_way[s];
      stored.beat <= err_beat[s];
    end

    assign held_report[s] = stored;
  end

  for (genvar s = 0; s < SLICES; s++) begin : order
    assign goes_before[s][s] = 1'b0;

    for (genvar t = s + 1; t < SLICES; t++) begin : pair
      logic lower_first;

      always_ff @(posedge clk) begin
        if (hold_load[t]) begin
          lower_first <= 1'b1;
        end else if (hold_load[s]) begin
          lower_first <= 1'b0;
        end
      end

      assign goes_before[s][t] = lower_first;
      assign goes_before[t][s] = ~lower_first;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ahead[s] = '0;
      for (int t = 0; t < SLICES; t++) begin
        ahead[s][t] = live[t] & goes_before[t][s];
      end
      pick[s] = live[s] & ~|ahead[s];
    end
  end

  assign picked = |live;

  always_comb begin
    picked_report = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        picked_report = picked_report | held_report[s];
      end
    end
  end

  // append to the log, or set OVERFLOW when it is full
  assign count_base = log_clear ? 4'd0 : log_count;
  assign log_full = count_base == 4'(LOG_ENTRIES);
  assign log_write = picked & ~log_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      held_new <= '0;
      log_count <= '0;
      lost_last <= 1'b0;
      log_overflow <= 1'b0;
      log_not_empty <= 1'b0;
    end else begin
      held <= (live & ~pick) | hold_load;
      held_new <= hold_load;
      log_count <= count_base + 4'(log_write);
      lost_last <= |lost;
      log_overflow <= (log_overflow & ~log_clear) | (log_clear & lost_last) | (|lost) |
                      (picked & log_full);
      log_not_empty <= (count_base + 4'(log_write)) != 4'd0;
    end
  end

  for (genvar i = 0; i < LOG_ENTRIES; i++) begin : entry
    logic    entry_clock;
    report_t stored;

    assign entry_write[i] = log_write & (count_base == 4'(i));

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= picked_report;
    end

    assign log_entry[i] = stored;
  end

endmodule
