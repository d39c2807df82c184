# Slice constraints, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en high because every scan flop then takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# The top's scan wiring from its north edge has no repeater stages, so every port gets 4 ns
# of the 10 ns shift period outside the slice.
set data_inputs [get_ports {rst_n req_valid req_write req_tag* req_set* req_beat* req_wdata* req_be* req_id* req_port* rsp_ready miss_ready fill_valid fill_entry* fill_beat* fill_data* evict_ready cfg_inject_en cfg_inject_copy cfg_inject_tag scan_in*}]
set data_outputs [all_outputs]

# all ports
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
