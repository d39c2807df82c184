# Slice placement

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads

# read the floorplan
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_checked_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# Remove the channel blockages once the global placement has kept to their density. The legalizer
# treats a partial blockage as a full one, and would push the way select out of the channels.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Stitch the chains now that the flops have their places.
source $root/flow/common/scan_stitch.tcl

# Buffer scan_en, which case analysis holds constant, and repair slew and load. The router needs
# an option of its own from the tool folder to buffer a port under case analysis.
estimate_parasitics -placement
set repair_design_options {}
source_hook slice_buffering
repair_design {*}$repair_design_options

# repair setup
estimate_parasitics -placement
repair_timing -setup

# legalize
detailed_placement
improve_placement
check_placement -verbose
check_supplies
report_utilization place

# timing at SS with derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/place.timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/place.timing.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
check_constrained $build_dir/place.check_setup.rpt

# write the placement
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells $tap_cell $build_dir/place.v
