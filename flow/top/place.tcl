# Top placement
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $thread_count

# Load the floorplan
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $slice_slow_lib
read_db $build_dir/1_floorplan.odb
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Place the top logic in the strip
global_placement -timing_driven -density $place_density

# Stitch the top chains now that the flops have their places
source [file join [file dirname [info script]] scan_chains.tcl]

# Buffer scan_en and long wires, size for setup, then legalize
# scan_en is under case analysis in the functional constraints, so its net is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies
check_constrained $build_dir/2_place_check_setup.rpt
report_utilization place

# Report timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/2_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/2_place_electrical.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

# List the worst register-to-register paths with their length
set strip_paths_report $build_dir/2_place_strip_paths.rpt
source [file join [file dirname [info script]] strip_paths.tcl]

# Save the stage
write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v
