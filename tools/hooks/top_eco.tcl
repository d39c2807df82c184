# Top closure repair of laypnr

# Repair slew and load without the router's cures for crosstalk, route the edits, and go again
# with a wider margin while a violation is left. With the cures the repair also buffered 120 nets
# into and over the slices, and setup fell from +16.0 ps to -124 ps. With a tenth in hand, two SE
# pins came out of routing at 347 and 357 ps.
proc repair_limits {margins} {
    foreach margin $margins {
        report_check_types -max_slew -max_capacitance -violators > $::build_dir/4_eco_limits.rpt
        if {[file size $::build_dir/4_eco_limits.rpt] == 0} {
            return
        }
        follow_edits
        set_signoff_parts -noise_cures 0
        repair_design -slew_margin $margin -cap_margin $margin
        follow_edits -detailed -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact] \
            -route_args [list -droute_time_limit 1200]
        global_route -end_incremental
        set_signoff_parts -reset
    }
}
# Buffer the slice inputs that read near their limit and the bare input ports (flow/top/eco.tcl),
# and route those edits
follow_edits
buffer_slow_slice_inputs
buffer_bare_top_inputs
follow_edits -detailed -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact] \
    -route_args [list -droute_time_limit 1200]
global_route -end_incremental

repair_limits {20 30}

# Win back setup and hold that the repair cost, then mend any limit that this repair broke
repair_routed_timing -rounds 2 -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin -skip_design \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact] \
    -route_args [list -droute_time_limit 1200]
repair_limits {30}

# Mend the markers left by the last extraction
set ::eco_markers [finish_route]
