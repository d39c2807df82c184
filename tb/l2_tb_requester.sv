// Requester port agent
`timescale 1ns / 1ps
module l2_tb_requester #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [39:0]  req_addr,
  output logic [127:0] req_wdata,
  output logic [15:0]  req_be,
  output logic [5:0]   req_id,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_data,
  input  logic [5:0]   rsp_id,
  input  logic         rsp_err
);

  import l2_tb_pkg::*;

  typedef struct {
    request_t request;
    longint accepted;
    int handle;
  } open_t;

  open_t open_requests[int];
  request_t current;
  int gap_left = 0;
  bit in_reset = 1'b1;
  bit held = 0;
  bit [5:0] held_id;
  bit held_err;
  bit held_load;
  bit [127:0] held_data;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_be = '0;
    req_id = '0;
    rsp_ready = 1'b0;
  end

  function automatic int free_id();
    int start = $urandom_range(IDS - 1);
    for (int i = 0; i < IDS; i++) begin
      int id = (start + i) % IDS;
      if (!open_requests.exists(id)) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Draw a random request
  function automatic request_t generated();
    request_t request;
    request.addr = {pool[$urandom_range(pool.size() - 1)], 2'($urandom), 4'($urandom)};
    request.write = chance(store_percent);
    request.wdata = random_beat();
    request.be = 16'hFFFF;
    request.gap = 0;
    if (request.write && chance(partial_percent)) begin
      request.be = 16'($urandom);
      if (request.be == 16'h0000 || request.be == 16'hFFFF) begin
        request.be = 16'h00F0;
      end
    end
    return request;
  endfunction

  function automatic void accept();
    open_t entry;
    entry.request = current;
    entry.accepted = cycle;
    entry.handle = -1;
    requested_lines[current.addr[39:6]] = 1;
    if (current.write) begin
      stored_lines[current.addr[39:6]] = 1;
      entry.handle = image.add_store(PORT, cycle, current.addr, current.wdata, current.be);
    end else begin
      image.load_opened(cycle);
    end
    open_requests[int'(req_id)] = entry;
    if (trace) begin
      $display("cycle %0d: port %0d accepts %s %h id %0d be %h data %h", cycle, PORT,
               current.write ? "store" : "load", current.addr, req_id, current.be, current.wdata);
    end
    open_count[PORT] = open_requests.size();
    accepted_count[PORT]++;
  endfunction

  function automatic void respond();
    open_t entry;
    completion_t completion;
    string fault;
    if (!open_requests.exists(int'(rsp_id))) begin
      fail($sformatf("port %0d response with id %0d that no open request holds", PORT, rsp_id));
      return;
    end
    entry = open_requests[int'(rsp_id)];
    open_requests.delete(int'(rsp_id));
    if (trace) begin
      $display("cycle %0d: port %0d answers id %0d err %0d data %h", cycle, PORT, rsp_id, rsp_err,
               rsp_data);
    end
    open_count[PORT] = open_requests.size();
    if (rsp_err != image.fatal_rows.exists(entry.request.addr[14:4]) &&
        !image.doubtful_rows.exists(entry.request.addr[14:4])) begin
      fail($sformatf("port %0d %s %h id %0d answered with err %0d", PORT,
                     entry.request.write ? "store" : "load", entry.request.addr, rsp_id, rsp_err));
    end
    if (entry.request.write) begin
      if (rsp_err) begin
        image.cancel_store(entry.handle, entry.request.addr[39:4]);
      end else begin
        image.answer_store(entry.handle, cycle);
      end
    end else begin
      image.load_closed(entry.accepted);
      if (!rsp_err) begin
        fault = image.check_load(PORT, entry.accepted, cycle, entry.request.addr, rsp_data);
        if (fault != "") begin
          fail(fault);
        end
      end
    end
    if (recording) begin
      completion.request = entry.request;
      completion.id = int'(rsp_id);
      completion.accepted = entry.accepted;
      completion.answered = cycle;
      completion.err = rsp_err;
      completion.data = rsp_data;
      finished[PORT].push_back(completion);
    end
  endfunction

  // Present the next request
  function automatic void present_next();
    int id;
    bit planned = plan[PORT].size() > 0;
    req_valid <= 1'b0;
    presenting[PORT] = planned || gap_left > 0;

    // Drive noise while idle
    req_write <= 1'($urandom);
    req_addr <= {$urandom, 8'($urandom)};
    req_wdata <= random_beat();
    req_be <= 16'($urandom);
    req_id <= 6'($urandom);

    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (!planned && !(generate_traffic[PORT] && pool.size() > 0)) begin
      return;
    end
    if (chance(gap_percent[PORT])) begin
      return;
    end
    id = free_id();
    if (id < 0) begin
      return;
    end
    if (planned && plan[PORT][0].gap > 0) begin
      gap_left = plan[PORT][0].gap - 1;
      plan[PORT][0].gap = 0;
      return;
    end
    if (planned) begin
      current = plan[PORT].pop_front();
    end else begin
      current = generated();
    end
    presenting[PORT] = 1;
    req_valid <= 1'b1;
    req_write <= current.write;
    req_id <= 6'(id);

    // Drive noise on unused fields
    req_addr <= {current.addr[39:4], 4'($urandom)};
    req_wdata <= current.write ? current.wdata : random_beat();
    req_be <= current.write ? current.be : 16'($urandom);
  endfunction

  always @(posedge clk) begin

    // A transfer at the first edge with rst_n low still belongs to the time before the reset.
    if (!in_reset) begin

      // Take an accepted request
      if (req_valid && req_ready) begin
        accept();
      end

      // Check a held response
      // A core reset may withdraw it at its first edge.
      if (held && (rsp_valid || rst_n)) begin
        if (!rsp_valid || rsp_id != held_id || rsp_err != held_err ||
            (held_load && !held_err && rsp_data != held_data)) begin
          fail($sformatf("port %0d response id %0d changed before it was taken (valid %0d, id %0d)",
                         PORT, held_id, rsp_valid, rsp_id));
        end
      end

      // Take a response
      if (rsp_valid && rsp_ready) begin
        respond();
      end

      // Remember a refused response
      held = rsp_valid && !rsp_ready;
      held_id = rsp_id;
      held_err = rsp_err;
      held_data = rsp_data;
      held_load = open_requests.exists(int'(rsp_id)) && !open_requests[int'(rsp_id)].request.write;
    end

    // Forget open requests at reset
    if (!rst_n) begin
      open_requests.delete();
      open_count[PORT] = 0;
      held = 0;
    end

    // Requests stay offered through reset, so the first one meets ready as it rises.
    if (!req_valid || (req_ready && !in_reset)) begin
      present_next();
    end

    rsp_ready <= chance(ready_percent[PORT]);
    in_reset = !rst_n;
  end

endmodule
