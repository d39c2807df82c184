# Slice fill, extraction and final netlist

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads
set final_dir $build_dir/final
file mkdir $final_dir

# read the routed and repaired slice at SS and FF
read_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill the rows
report_utilization final
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Write the layout before extraction, which drops the router's patches.
write_db $final_dir/l2_slice.odb
write_def $final_dir/l2_slice.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $final_dir/l2_slice.v
write_sdc -no_timestamp $final_dir/l2_slice.sdc

# Extract, and read the SPEF for each corner alone, since one read for both left fast-corner hold
# off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/l2_slice.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/l2_slice.spef
}

# Read the constraints again on the extracted wires, so that the port budgets count from the mean
# arrival that sign-off sees.
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing at both corners
report_clock_skew -setup > $final_dir/clock.rpt
report_clock_skew -hold >> $final_dir/clock.rpt
report_clock_latency >> $final_dir/clock.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $final_dir/timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $final_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
