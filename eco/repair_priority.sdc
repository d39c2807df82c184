# Budgets of the late change's own logic, in ps and fF, for its synthesis alone. Times count from
# the clock at revision A's registers; arrivals are those of revision A's nets at the slow corner
# in the routed slice (slice run s6, flow timing after the patch stage), rounded up.
create_clock -name clk -period 888

# register outputs
set_input_delay 110 -clock clk [get_ports {valid_n* loaded_n* entry_valid_*_n entry_source_*_n* repair_first_*_n}]
# the lookup stall reaches its first gate 170 ps after the clock; the reset is a port
set_input_delay 180 -clock clk [get_ports {stall_n rst_n fill_load}]
# the copies' write conditions follow the lookup's choice
set_input_delay 560 -clock clk [get_ports {write_now_a write_now_b repair_valid_a repair_valid_b}]
set_input_delay 600 -clock clk [get_ports {req_ready_next ready_held_next}]

# The stall's new terms feed revision A's lookup choice, which has no time to spare: ask for the
# least delay. The registers' inputs take their setup time and the uncertainty.
set_output_delay 650 -clock clk [get_ports {stall_new* pending_a_new* pending_b_new*}]
set_output_delay 70 -clock clk [get_ports {repair_first_a_next repair_first_b_next req_ready_next_new ready_held_next_new}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {stall_new* pending_a_new* pending_b_new*}]
set_load 1 [get_ports {repair_first_a_next repair_first_b_next req_ready_next_new ready_held_next_new}]
