# Niter-L2 top, functional mode

# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en low so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports mem_* -filter "direction == output"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
# The cluster interconnect's budgets count from the clock at the top's own registers. Sign-off of the
# top sees only those, since the slices are macros there. A flat session of both levels also sees the
# slices' registers, so it names the top register nearest their mean arrival instead.
if {[info exists ::top_reference_pin]} {
    set core_clock [list -clock clk -reference_pin [get_pins $::top_reference_pin]]
} else {
    set core_clock [at_mean_arrival clk]
}
set apb_clock [at_mean_arrival pclk]

# requester ports
set core_inputs [get_ports core* -filter "direction == input"]
set core_outputs [get_ports core* -filter "direction == output"]
set_input_delay {*}$core_clock -max 355 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 355 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# addr[3:0] picks a byte within the beat, which be already selects, so these inputs have no load.
# Count them from the clock source, because once the delays follow a register's clock pin an input
# without load is left as an unconstrained endpoint.
set byte_inputs [get_ports {core*_req_addr[0] core*_req_addr[1] core*_req_addr[2] core*_req_addr[3]}]
set_input_delay -clock clk -max 355 $byte_inputs
set_input_delay -clock clk -min 0 $byte_inputs

# memory channel
set memory_inputs [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 445 $memory_inputs
set_input_delay {*}$core_clock -min 0 $memory_inputs
set_output_delay {*}$core_clock -max 445 $memory_outputs
set_output_delay {*}$core_clock -min 0 $memory_outputs

# APB
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan ports
# The last chain runs on pclk, every other chain on clk.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < $pclk_chain} {incr bit} {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_clock -max 4000 [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$apb_clock -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$apb_clock -max 4000 [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$apb_clock -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# The tester drives scan_in and reads scan_out only in shift mode, where these paths are timed at 10 ns.
# Drop their setup check at the functional clock and keep hold.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# clock domain crossings
# The APB handshake crosses clk and pclk through two-flop synchronizers, with address and data held
# steady by the protocol until the acknowledge returns. Bound each crossing to one clk period so that
# the held payload settles before the synchronized toggle is seen, and drop hold, which has no meaning
# between asynchronous clocks.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# Count the resets from the clock source, not from the registers' mean arrival, which would charge
# the whole tree latency against their one-period bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn reach the asynchronous clears of their reset synchronizers. The synchronized
# resets also gate the ready and valid outputs (core ports, memory channel, pready and pslverr).
# Their release leaves a synchronizer flop and is timed as a register-to-output path against the
# port's output delay. Their assertion is asynchronous and passes the synchronizer's clear, whose
# arc to the output static timing leaves untimed (its preset and clear arcs are off), so only the
# wire from the reset port to the clears is bounded below, to one clk period. Hold is dropped,
# since the synchronizer releases on its own clock.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
