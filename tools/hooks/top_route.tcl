# Top routing, the router's own repair

# Take out the hold cells that late paths can spare, and route the edits
follow_edits
recover_hold_cells $::recover_setup_slack $::recover_hold_floor top_hold_cell
follow_edits -detailed -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact] \
    -route_args [list -droute_time_limit 1200]
global_route -end_incremental
report_stage_timing recovered

# Repair setup and hold on extracted parasitics, routing and extracting again after each round
# Hold read up to 58 ps worse on extracted wires than on the global routes, at the scan inputs that
# pass straight into the slices. Every net is priced exactly, as the final extraction prices it, and
# slew and load are repaired with a tenth in hand, since sign-off of make_real3 found 63 pins over
# the slew limit.
repair_routed_timing -rounds 3 -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact] \
    -design_args [list -slew_margin 10 -cap_margin 10] \
    -route_args [list -droute_time_limit 1200]
report_stage_timing routed

# Mend the markers left by the last extraction, which drops the router's patches
# Sign-off's router check found 61 min-width, end-of-line and spacing markers on a layout saved
# straight after this repair.
puts "routed: [finish_route] markers left"
