# Top fill, extraction and final views
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $thread_count
set final_dir $build_dir/final
file mkdir $final_dir

# Load the routed design at SS and FF
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs [list $slice_slow_lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs [list $slice_fast_lib]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/4_eco.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# Fill the rows and join the fillers to the supplies
report_utilization final
filler_placement $filler_cells
check_placement -verbose
check_supplies

# Save the layout before extraction, which drops the router's patches
write_db $final_dir/l2_top.odb
write_def $final_dir/l2_top.def
write_verilog $final_dir/l2_top.v
write_sdc -no_timestamp $final_dir/l2_top.sdc

# Extract, and time at both corners with the SPEF read for each
# Extraction keeps its result over shorts that the route left, which the route stage reports.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $final_dir/l2_top.spef
read_spef -corner slow $final_dir/l2_top.spef
read_spef -corner fast $final_dir/l2_top.spef

# Read the constraints again on the extracted wires, so that the port budgets count from the
# register at the mean clock arrival that sign-off sees
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
report_stage_timing final
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_slice_latency
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/5_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/5_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_final_electrical.rpt
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_paths_report $build_dir/5_final_strip_paths.rpt
source [file join [file dirname [info script]] strip_paths.tcl]
