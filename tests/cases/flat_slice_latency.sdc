# Late clock at one slice

# Delay the clock at every register of u_slice5, as an unbalanced tree would. A propagated clock
# gets its tree cells inside the slice two and a half times as slow, an ideal one 70 ps of latency.
if {[get_property [get_clocks clk] is_propagated]} {
  set_timing_derate -late -clock -cell_delay 2.5 [get_cells u_slice5/*]
} else {
  set_clock_latency 70 [get_pins u_slice5/*/CLK]
}
