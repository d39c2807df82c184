# Slice abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
set views_dir $build_dir/views
file mkdir $views_dir

# Write one corner a session, because with several corners loaded every view takes the slow
# clock-to-output. SLICE_CORNER names it: slow, fast or typical.
set corner $::env(SLICE_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# read the final slice at that corner
foreach lib [corner_libraries $kit_corner] {
  read_liberty $lib
}
read_db $build_dir/final/l2_slice.odb

# Time the view on the extracted wires and without the port drivers, which the top adds again on
# its own wires.
set source [open $sdc_file]
set view_sdc [open $views_dir/l2_slice_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_spef $build_dir/final/l2_slice.spef
set ::clock_tree_built 1
read_sdc $views_dir/l2_slice_view.sdc
set_propagated_clock [all_clocks]

# write the timing view and, once, the abstract
write_timing_model -library_name l2_slice_$corner $views_dir/l2_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/l2_slice.lef
}

# clock latency and clock-to-output, for the top's tree
report_clock_latency
report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 1
