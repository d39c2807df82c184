# Worst register-to-register paths along the strip

# Find where a pin or port lies
proc pin_place {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set box [[$::block findBTerm $name] getBBox]
    } else {
        set instance [$::block findInst [get_full_name [get_property $pin instance]]]
        set box [[$instance findITerm [get_property $pin lib_pin_name]] getBBox]
    }
    return [list [$box xCenter] [$box yCenter]]
}

# List one path for each pair of register banks, worst first
set report [open $strip_paths_report w]
puts $report [format "%-44s %-44s %9s %9s %9s" From To Length_um Delay_ps Slack_ps]
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    if {[get_property $from is_port] || [get_property $to is_port]} {
        continue
    }
    set from_bank [regsub -all {\[\d+\]} [get_full_name $from] {[*]}]
    set to_bank [regsub -all {\[\d+\]} [get_full_name $to] {[*]}]
    if {[dict exists $seen "$from_bank $to_bank"]} {
        continue
    }
    dict set seen "$from_bank $to_bank" 1
    lassign [pin_place $from] from_x from_y
    lassign [pin_place $to] to_x to_y
    set length [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($units)}]
    set start_time [get_property [lindex [get_property $path_end points] 0] arrival]
    set delay [expr {[get_property $path_end arrival] - $start_time}]
    puts $report [format "%-44s %-44s %9.1f %9.1f %9.1f" $from_bank $to_bank $length $delay \
        [get_property $path_end slack]]
    if {[dict size $seen] >= $timing_paths} {
        break
    }
}
close $report
