// APB port and pclk registers
module l2_apb_port (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  // core domain
  input  logic        core_reset_n,
  input  logic        log_not_empty,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data,
  output logic        request,
  output logic [3:0]  access_word,
  output logic        access_write,
  output logic [2:0]  access_slice,
  output logic [2:0]  access_fields
);

  localparam logic [31:0] BLOCK_ID = 32'h4E4C3201;

  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        core_running;
  logic        core_busy;
  logic        log_sync;
  logic [31:0] scratch;
  logic        irq_enable;
  logic        new_access;
  logic        just_released;
  logic        idle;
  logic        waiting;
  logic        holding;
  logic        pending;
  logic        local_hit;
  logic        core_hit;
  logic        start;
  logic        finish;
  logic        refuse;
  logic        respond;
  logic        respond_error;
  logic        ready_register;
  logic        error_register;
  logic        local_write;
  logic [31:0] local_read_data;
  logic [31:0] read_data;
  logic        read_clock;
  logic        access_clock;

  // synchronise the core side
  l2_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // These two follow the core domain also through presetn, so that STATUS and the core reset
  // check are right in the first access after it.
  l2_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_running)
  );

  l2_sync u_log_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (log_not_empty),
    .q     (log_sync)
  );

  // The acknowledge takes one flop more than the core reset flag. Both can change at
  // nearly the same time when the core reset starts, and the reset must be seen first.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign core_busy = ~core_running;
  assign pending = request ^ acknowledge_seen;

  // decode the address
  assign local_hit = apb_paddr[11:4] == 8'h00 && apb_paddr[1:0] == 2'b00;
  assign core_hit = apb_paddr[11:8] == 4'h1 && apb_paddr[1:0] == 2'b00 &&
                    (apb_paddr[7:5] == 3'b001 || (apb_paddr[7:5] == 3'b000 && apb_paddr[4:2] <= 3'd4));

  // A clk-domain access whose setup phase fell in the release of presetn starts in its access phase.
  assign idle = ~waiting & ~holding & ~ready_register;
  assign new_access = idle & apb_psel & (~apb_penable | just_released);
  assign start = ~core_busy & ~pending & ((new_access & core_hit) | holding);
  assign finish = waiting & ~core_busy & ~pending;
  assign refuse = (new_access & core_hit & core_busy) | ((waiting | holding) & core_busy);

  // local registers and unmapped addresses answer at once
  assign respond_error = refuse | (new_access & ~local_hit & ~core_hit);
  assign respond = respond_error | finish | (new_access & local_hit);

  always_ff @(posedge pclk) begin
    just_released <= ~reset_n;
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (start) begin
        request <= ~request;
      end
      waiting <= start | (waiting & ~finish & ~refuse);
      holding <= (new_access & core_hit & ~core_busy & pending) | (holding & ~start & ~refuse);
    end
  end

  // The requester leaves psel low while presetn is low, so these two need no reset. They answer an
  // access whose setup phase falls in the last cycle of the synchronised reset, and the outputs
  // are gated with that reset instead.
  always_ff @(posedge pclk) begin
    ready_register <= respond;
    error_register <= respond_error;
  end

  assign apb_pready = ready_register & reset_n;
  assign apb_pslverr = error_register & reset_n;

  // hold the access for the core side
  l2_clock_gate u_access_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_word <= apb_paddr[5:2];
    access_write <= apb_pwrite;
    access_slice <= apb_pwdata[6:4];
    access_fields <= apb_pwdata[2:0];
  end

  // read and write the local registers
  always_comb begin
    case (apb_paddr[3:2])
      2'd0: local_read_data = BLOCK_ID;
      2'd1: local_read_data = scratch;
      2'd2: local_read_data = {31'd0, irq_enable};
      default: local_read_data = {30'd0, log_sync, core_busy};
    endcase
  end

  // A write in that same cycle takes precedence over the reset.
  assign local_write = new_access & local_hit & apb_pwrite;

  always_ff @(posedge pclk) begin
    if (local_write && apb_paddr[3:2] == 2'd1) begin
      scratch <= apb_pwdata;
    end else if (!reset_n) begin
      scratch <= '0;
    end
    if (local_write && apb_paddr[3:2] == 2'd2) begin
      irq_enable <= apb_pwdata[0];
    end else if (!reset_n) begin
      irq_enable <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_enable & log_sync;
    end
  end

  // return read data, 0 for writes and errors
  always_comb begin
    read_data = '0;
    if (!apb_pwrite && !respond_error) begin
      read_data = finish ? core_read_data : local_read_data;
    end
  end

  l2_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    apb_prdata <= read_data;
  end

endmodule
