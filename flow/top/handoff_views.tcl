# Top abstract and timing views for hand-off

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Write one corner a session, because with several corners loaded every view takes the slow
# clock-to-output. HANDOFF_CORNER names it: slow, fast or typical.
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
set output_dir $::env(HANDOFF_DIR)

# read the final top at that corner, the slices by their views of the same corner
foreach lib [concat $slow_libs $slvt_slow_libs] {
  read_liberty [string map [list _SS_ $kit_corner] $lib]
}
read_liberty $slice_views/l2_slice_$corner.lib
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Time the view on the extracted wires and without the port drivers, which the chip adds again
# on its own wires.
set view_sdc $::env(HANDOFF_WORK)/l2_top_view_$corner.sdc
set source [open $func_sdc]
set view [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $view $line
  }
}
close $source
close $view
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# write the timing view and, once, the abstract
write_timing_model -library_name l2_top_$corner $output_dir/l2_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/l2_top.lef
}

# clock arrival at each slice's clock pin, latency and clock-to-output at the ports
foreach pin [get_pins u_slice*/clk] {
  puts "handoff: clock arrival at [get_full_name $pin]"
  report_arrival $pin
}
report_clock_latency
report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 1
puts "handoff: $corner view of [file tail $::env(HANDOFF_DATABASE)]"
