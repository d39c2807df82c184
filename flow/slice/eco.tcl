# Slice closure on the routed database

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads

# Read the routed slice at SS, TT and FF, as sign-off does, because the register that the port
# budgets count from is the one nearest the mean clock arrival over every corner loaded.
define_corners slow typical fast
foreach {corner kit} {slow SS typical TT fast FF} {
  foreach lib [corner_libraries $kit] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Extract, then read the constraints again, so that the port budgets count from the register that
# sits at the mean clock arrival on the extracted wires, as in the final stage and sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "eco: port budgets count from [get_full_name [lindex [at_mean_arrival clk] 3]]"

# Free scan_en from its case value, so that the repair sees the slew on its tree and hold on the
# scan inputs, which sign-off also judges. Held at 0, the tree was left alone, and a layout with
# denser M5 straps had 56 clock-gate SE pins over the slew limit at SS.
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Setup slack aimed for on the extracted routes, and the router's time for the repair's rounds
set eco_setup_margin 8
set eco_route_time_limit 1200

# Repair setup and hold on the extracted routes, and route the changed nets again
set eco_markers -1
source_hook slice_eco
report_utilization eco
check_placement -verbose
check_antennas -report_file $build_dir/eco.antenna.rpt
write_db $build_dir/eco.odb

# Stop on a marker or an antenna that the repair left.
if {$eco_markers != 0} {
  error "eco: $eco_markers routing markers left"
}
if {[file size $build_dir/eco.antenna.rpt] > 0} {
  error "eco: antennas left, see $build_dir/eco.antenna.rpt"
}
puts "eco: no violations and no antennas left"
