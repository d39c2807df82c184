# Stage timing summary

# Print the worst setup slack at SS, the worst hold slack at both corners and the totals
proc report_stage_timing {stage} {
    foreach {kind corner} {max slow min slow min fast} {
        set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0]
        set slack [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
        puts [format "%s: %s slack at %s %s ps" $stage [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack]
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# Print the clock arrival at the top's registers, then with the slices' own trees added
proc report_slice_latency {} {
    report_clock_latency -clock clk -digits 1
    report_clock_latency -clock clk -include_internal_latency -digits 1
}
