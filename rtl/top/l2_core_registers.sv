// Core domain registers
module l2_core_registers
  import l2_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  // APB side
  input  logic                          apb_reset_n,
  input  logic                          request,
  input  logic [3:0]                    access_word,
  input  logic                          access_write,
  input  logic [2:0]                    access_slice,
  input  logic [2:0]                    access_fields,
  output logic                          acknowledge,
  output logic [31:0]                   read_data,
  // error log
  input  logic [LOG_ENTRIES-1:0][15:0]  log_entry,
  input  logic [3:0]                    log_count,
  input  logic                          log_overflow,
  input  logic [31:0]                   corrected_count,
  input  logic [31:0]                   fatal_count,
  output logic                          log_clear,
  output logic                          counter_clear,
  // error injection
  output logic [SLICES-1:0]             inject_enable,
  output logic                          inject_copy,
  output logic                          inject_tag,
  input  logic [SLICES-1:0]             inject_done
);

  logic                  request_sync;
  logic                  request_seen;
  logic                  apb_running;
  logic                  perform;
  logic                  write_inject;
  logic                  write_clear;
  logic                  arm;
  logic                  arm_next;
  logic [SLICE_BITS-1:0] inject_slice;
  logic [SLICE_BITS-1:0] inject_slice_next;
  logic [31:0]           register_value;
  logic [SLICES-1:0]     inject_enable_next;
  logic [SLICES-1:0]     done_register;
  logic                  inject_written;
  logic                  read_clock;

  // The request synchroniser has no reset, so that a toggle sent before a core reset is
  // still seen as old after it and the access is never performed twice.
  l2_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  l2_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (apb_reset_n),
    .q     (apb_running)
  );

  // The acknowledge follows every toggle. A toggle that arrives while either domain is in
  // reset is acknowledged without the access, and the APB side then reports the error.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    acknowledge <= request_seen;
  end

  assign perform = reset_n & apb_running & (request_seen ^ acknowledge);
  assign write_inject = perform & access_write & (access_word == 4'h0);
  assign write_clear = perform & access_write & (access_word == 4'h4);
  assign log_clear = write_clear & access_fields[0];
  assign counter_clear = write_clear & access_fields[1];

  // The done pulse is registered on its way from the slice, so the arm clears a cycle later.
  // The slice ignores its enable in that cycle. A write in the cycle of the pulse keeps its arm.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_register <= '0;
      inject_written <= 1'b0;
    end else begin
      done_register <= inject_done;
      inject_written <= write_inject;
    end
  end

  // arm injection until the chosen slice reports it done
  always_comb begin
    arm_next = arm & ~(|(done_register & inject_enable) & ~inject_written);
    inject_slice_next = inject_slice;
    if (write_inject) begin
      arm_next = access_fields[0];
      inject_slice_next = access_slice;
    end
    inject_enable_next = '0;
    inject_enable_next[inject_slice_next] = arm_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arm <= 1'b0;
      inject_copy <= 1'b0;
      inject_tag <= 1'b0;
      inject_slice <= '0;
      inject_enable <= '0;
    end else begin
      arm <= arm_next;
      inject_slice <= inject_slice_next;
      if (write_inject) begin
        inject_copy <= access_fields[1];
        inject_tag <= access_fields[2];
      end
      inject_enable <= inject_enable_next;
    end
  end

  // read the addressed register
  always_comb begin
    register_value = '0;
    case (access_word)
      4'h0: register_value = {25'd0, inject_slice, 1'b0, inject_tag, inject_copy, arm};
      4'h1: register_value = corrected_count;
      4'h2: register_value = fatal_count;
      4'h3: register_value = {23'd0, log_overflow, 4'd0, log_count};
      default: begin
        if (access_word[3] && log_count > {1'b0, access_word[2:0]}) begin
          register_value = {15'd0, log_entry[access_word[2:0]], 1'b1};
        end
      end
    endcase
  end

  l2_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= register_value;
  end

endmodule
