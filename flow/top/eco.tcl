# Top closure on the routed database

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $thread_count

# Load the routed top at SS and FF
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs [list $slice_slow_lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs [list $slice_fast_lib]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract, read the constraints again and free scan_en, as in the route stage's repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -exact
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The router's extraction reads the long nets into the slices, which cross the south slices on M7,
# faster than sign-off's: on top x4 the flow read +15.3 ps where sign-off found -7.3 ps on
# u_buffer1.grant_request[173] to u_slice7/req_tag[15]. Derate the late delay of the nets within
# three cells of a slice's inputs by a further fifth, so that the repair keeps that time in hand.
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "direction == input"]
set slice_input_nets [get_nets -of_objects [get_fanin -to $slice_inputs -flat -levels 3]]
set_timing_derate -late -net_delay 1.25 $slice_input_nets
puts "eco: late net derate of 1.25 on [llength $slice_input_nets] nets into the slices"
report_stage_timing routed
report_check_types -max_slew -max_capacitance -violators > $build_dir/4_eco_before.rpt

# Repair slew and load on the extracted routes, route the edits, and repair timing again
# The route stage's repair on extracted routes spent its rounds on setup once it aimed for 15 ps,
# and left a BUFx5 driving 32 SE pins of the scan_en tree across the strip at 1.1 ns of slew.
set eco_markers -1
run_hook eco
report_stage_timing eco
report_utilization eco
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators > $build_dir/4_eco_electrical.rpt
write_db $build_dir/4_eco.odb

# Stop on a marker or a slew or load violation left
if {$eco_markers != 0} {
    error "eco: $eco_markers routing markers left"
}
if {[file size $build_dir/4_eco_electrical.rpt] > 0} {
    error "eco: slew or load violations left, see $build_dir/4_eco_electrical.rpt"
}
puts "eco: no markers and no slew or load violations left"
