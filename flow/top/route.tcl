# Top routing
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source $root/flow/common/hold_cells.tcl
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
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and stop on overflow
global_route -congestion_report_file $build_dir/4_groute_congestion.rpt

# Repair timing on the global routes, then route the changed nets again
# Slew and load were repaired at placement. A second repair_design here added 14,572 buffers
# against crosstalk into and over the slices, which no limit asks for, and overflowed the strip.
estimate_parasitics -global_routing
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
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
detailed_route -output_drc $build_dir/4_route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit

# Let the router go on from its own wires while markers are left
# Over a slice a net has only M7, so it runs on one track from edge to edge, and two nets given the
# same track there cannot be parted within the router's local windows. With 64 rounds in one call
# the route stalled from its fifth round on at about 760 markers, 566 of them M7 shorts of two net
# pairs across u_slice2. Ten rounds and the call's closing repair of small windows left 32 markers,
# one of them on M7; taking the nets of those markers up again and routing them anew from new global
# routes brought back 771.
proc marker_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
for {set call 1} {$call <= $route_more_calls && [marker_count $build_dir/4_route_drc.rpt] > 0} {incr call} {
    puts "route: call $call goes on from [marker_count $build_dir/4_route_drc.rpt] markers"
    detailed_route -output_drc $build_dir/4_route_drc.rpt -droute_end_iter $route_more_iterations \
        -droute_time_limit $route_time_limit
}
puts "route: [marker_count $build_dir/4_route_drc.rpt] markers left before repair"
check_antennas -report_file $build_dir/4_route_antenna.rpt

# Extract, then read the constraints again, so that the port budgets count from the register at
# the mean clock arrival on the extracted wires, as in the final stage and sign-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# Free scan_en from its case value, so that the repair sees the slew on its tree and hold on the
# scan inputs, which sign-off judges in both modes. Held at 0, the tree was left alone, and sign-off
# found 69 column register SE pins over the slew limit at SS.
unset_case_analysis [get_ports scan_en]

# Hold cells of the top are the kit's delay cells
proc top_hold_cell {inst} {
    return [expr {[lsearch -exact $::hold_cells [get_property $inst ref_name]] >= 0}]
}

# Repair timing on the extracted routes
run_hook route

write_db $build_dir/4_route.odb
