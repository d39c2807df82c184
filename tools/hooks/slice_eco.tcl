# Slice closure repair of laypnr

# Repair setup, hold and limits on extracted routes, with every net priced exactly, and route and
# extract again after each round; then mend the markers that the last extraction dropped.
# Slew and load are repaired with the route stage's margins.
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
    -route_args [list -droute_time_limit $::eco_route_time_limit]
set ::eco_markers [finish_route]
