# Slice closure repair of laypnr

# Buffer the input ports that joined logic (flow/slice/eco.tcl), and route those edits
follow_edits
buffer_bare_inputs
follow_edits -detailed -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -route_args [list -droute_time_limit $::eco_route_time_limit]
global_route -end_incremental

# Take out the hold cells that late paths can spare, and route the edits
follow_edits
recover_hold_cells $::recover_setup_slack $::recover_hold_floor slice_hold_cell
follow_edits -detailed -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -route_args [list -droute_time_limit $::eco_route_time_limit]
global_route -end_incremental

# Let the repair spend more area on setup: at the default it stopped 1.3 ps short of sign-off on a
# port budget into the request queue's payload, where one step cost 2.8% of area for 1% of the
# period and the slice has half its row area free.
set_opt_config -area_per_period 20

# Repair setup, hold and limits on extracted routes, with every net priced exactly, and route and
# extract again after each round; then mend the markers that the last extraction dropped.
# Slew and load are repaired with the route stage's margins.
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
    -route_args [list -droute_time_limit $::eco_route_time_limit]
set ::eco_markers [finish_route]
