# Top routing
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $thread_count

# Load the clock tree at SS and FF
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs [list $slice_slow_lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs [list $slice_fast_lib]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and stop on overflow
global_route -congestion_report_file $build_dir/4_groute_congestion.rpt

# Repair timing on the global routes, then route the changed nets again
# Slew and load were repaired at placement. A second repair_design here added 14,572 buffers
# against crosstalk into and over the slices, which no limit asks for, and overflowed the strip.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route
report_utilization global_route
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_paths_report $build_dir/4_groute_strip_paths.rpt
source [file join [file dirname [info script]] strip_paths.tcl]

# Route in detail
detailed_route -output_drc $build_dir/4_route_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit
check_antennas -report_file $build_dir/4_route_antenna.rpt

# Repair timing on the extracted routes
run_hook route

write_db $build_dir/4_route.odb
