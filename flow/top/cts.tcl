# Top clock tree
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $thread_count

# Load the placement at SS and FF
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs [list $slice_slow_lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs [list $slice_fast_lib]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/2_place.odb
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the slices off the clock net while the tree is built
# With them on it, the tree builder balanced the top's registers between 350 and 680 ps and left
# 300 ps of skew. Their clock pins are joined to the finished tree below instead.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
        [$inst findITerm clk] disconnect
    }
}

# Build the trees
clock_tree_synthesis
set_propagated_clock [all_clocks]

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Join each slice to the tree
source [file join [file dirname [info script]] slice_clocks.tcl]

# Order each scan chain by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Repair setup at SS and hold at both corners, then legalize
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
check_supplies
check_constrained $build_dir/3_cts_check_setup.rpt
report_utilization cts

# Report the trees and timing
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_slice_latency
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/3_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/3_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_cts_electrical.rpt
report_stage_timing cts

# List the worst register-to-register paths with their length
set strip_paths_report $build_dir/3_cts_strip_paths.rpt
source [file join [file dirname [info script]] strip_paths.tcl]

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
