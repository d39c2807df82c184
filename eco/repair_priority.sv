// Revision B's change as it is spliced into revision A's routed slice: the logic between nets that
// revision A already has, and the two new registers' next states. Synthesis maps it alone, and the
// patch stage places its cells and joins its ports to those nets (Niter-L2 specification, Late
// change). The patched netlist is proved equal to the patched RTL, so this file states no function
// of its own: it only has to agree with that RTL at revision A's nets.
//
// The routed slice's scan flops give only an inverted output, so register outputs come in low
// active (the _n ports), the new registers' too.
module l2_eco_repair_priority (
  input  logic       rst_n,

  // repair queue entries: valid and loaded into a write register
  input  logic [7:0] valid_n,
  input  logic [7:0] loaded_n,

  // each copy's write register: valid, and its source (repair is 2'b01)
  input  logic       entry_valid_a_n,
  input  logic [1:0] entry_source_a_n,
  input  logic       entry_valid_b_n,
  input  logic [1:0] entry_source_b_n,

  // nets of revision A
  input  logic       write_now_a,
  input  logic       write_now_b,
  input  logic       fill_load,
  input  logic       repair_valid_a,
  input  logic       repair_valid_b,
  input  logic       stall_n,
  input  logic       req_ready_next,
  input  logic       ready_held_next,

  // the new registers: a repair takes its copy ahead of lookups
  input  logic       repair_first_a_n,
  input  logic       repair_first_b_n,
  output logic       repair_first_a_next,
  output logic       repair_first_b_next,

  // Revision A holds a copy's lookups while pending_x && stall, where stall = fill_hold ||
  // buffer_full (stall_n comes in inverted), and its gates read those terms where they select the
  // copy of each queue entry. Revision B adds the copy's new register to the hold. Each term's
  // nets in those gates move to these functions, whose product is revision B's hold:
  // stall_new && pending_x_new == pending_x && (stall || repair_first_x).
  output logic       stall_new,
  output logic       stall_new_n,
  output logic       pending_a_new,
  output logic       pending_a_new_n,
  output logic       pending_b_new,
  output logic       pending_b_new_n,

  // revision A's nets as revision B needs them
  output logic       req_ready_next_new,
  output logic       ready_held_next_new
);

  logic repair_a;
  logic repair_b;
  logic held_a;
  logic held_b;
  logic [7:0] outstanding;
  logic [3:0] settled;
  logic at_least_4;
  logic at_least_5;
  logic at_least_6;
  logic crowded;
  logic ahead;

  assign repair_a = !entry_source_a_n[0] && entry_source_a_n[1];
  assign repair_b = !entry_source_b_n[0] && entry_source_b_n[1];

  // a repair held in a write register past this cycle
  assign held_a = !entry_valid_a_n && repair_a && !write_now_a;
  assign held_b = !entry_valid_b_n && repair_b && !write_now_b;

  // Repairs in the queue not yet loaded, counted from registers alone; the write registers' late
  // terms only choose among the compares at the end.
  assign outstanding = ~valid_n & loaded_n;
  always_comb begin
    settled = '0;
    for (int entry = 0; entry < 8; entry++) begin
      settled = settled + 4'(outstanding[entry]);
    end
  end
  assign at_least_4 = settled >= 4'd4;
  assign at_least_5 = settled >= 4'd5;
  assign at_least_6 = settled >= 4'd6;
  assign crowded = at_least_6 || (at_least_5 && (held_a || held_b)) || (at_least_4 && held_a && held_b);

  assign repair_first_a_next = rst_n && crowded && !fill_load && (held_a || repair_valid_a);
  assign repair_first_b_next = rst_n && crowded && !fill_load && (held_b || repair_valid_b);

  // a repair written ahead of lookups this cycle
  assign ahead = (!repair_first_a_n && write_now_a && repair_a) || (!repair_first_b_n && write_now_b && repair_b);

  assign stall_new = !stall_n || !repair_first_a_n || !repair_first_b_n;
  assign stall_new_n = !stall_new;
  assign pending_a_new = !entry_valid_a_n && (!stall_n || !repair_first_a_n);
  assign pending_a_new_n = !pending_a_new;
  assign pending_b_new = !entry_valid_b_n && (!stall_n || !repair_first_b_n);
  assign pending_b_new_n = !pending_b_new;
  assign req_ready_next_new = req_ready_next && !ahead;
  assign ready_held_next_new = ready_held_next && !ahead;

endmodule
