# Slice routing

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads

# read the clock tree at SS and FF
read_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Route globally and stop on overflow, since detailed routing does not converge from there.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

# Time the global routes, with the constraints read again on them so that the port budgets count
# from the mean arrival on these wires.
estimate_parasitics -global_routing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
report_tns
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
source_hook slice_repair
global_route -start_incremental
set repair_design_options [list -slew_margin $slew_margin -cap_margin $cap_margin]
source_hook slice_buffering
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design {*}$repair_design_options
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
check_placement -verbose
report_utilization route

# timing after repair
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build_dir/route.global.rpt
report_checks -corner fast -path_delay min -group_path_count 10 >> $build_dir/route.global.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

# detailed route
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $build_dir/route.antenna.rpt
write_db $build_dir/route.odb

# Stop on a violation or an antenna that the router left.
foreach report {route.drc.rpt route.antenna.rpt} {
  if {[file size $build_dir/$report] > 0} {
    error "route: violations left, see $build_dir/$report"
  }
}
puts "route: no violations and no antennas left"
