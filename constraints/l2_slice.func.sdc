# Slice constraints, functional mode (ps, fF)

# clk
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en low because every scan flop then takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x28}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top's runs along the strip (grant register to the request pins, memory channel and error
# log to and from the slice, slice outputs to the column and strip registers) take at most 680 ps
# of the 863 ps left after uncertainty. That leaves 183 ps in the slice for a buffer, the wire to a
# register near the pins and its setup, or for a register's clock-to-output and the wire to the pin.
set strip_inputs [get_ports {req_valid req_write req_tag* req_set* req_beat* req_wdata* req_be* req_id* req_port* miss_ready fill_valid fill_entry* fill_beat* fill_data* evict_ready cfg_inject_en cfg_inject_copy cfg_inject_tag}]

# request, fill, miss, evict, error and injection
set_input_delay {*}$outside -max 680 $strip_inputs
set_input_delay {*}$outside -min 20 $strip_inputs
set_output_delay {*}$outside -max 680 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The slice's reset register stands beside the top's clock and reset pins on its north edge, up
# to about 400 um of wire from the slice's pins. rst_n therefore arrives by 400 ps and leaves the
# slice 463 ps to reach its registers.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# rsp_ready is driven by a flop in the column below the slice, which promises room whenever it is
# 1. The 460 ps budget stands for that flop's clock-to-output and the wire up the column, with
# room for the top's repeaters, and leaves the slice 403 ps for the queue's pop.
set_input_delay {*}$outside -max 460 [get_ports rsp_ready]
set_input_delay {*}$outside -min 20 [get_ports rsp_ready]

# Give scan_in the strip budget, since every chain starts at a flop beside the scan pins.
set_input_delay {*}$outside -max 680 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
