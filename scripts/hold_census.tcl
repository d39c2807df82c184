# Census of the top's hold cells

source [file join [file dirname [info script]] .. flow top settings.tcl]
set_thread_count 2
set report $::env(CENSUS_REPORT)

# read the final top at SS and FF with its parasitics
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs [list $slice_slow_lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs [list $slice_fast_lib]] {
    read_liberty -corner fast $lib
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CENSUS_SPEF)
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Sort every hold cell by what its output drives in the end, and by the hold slack that would be
# left without it: a cell whose slack stays above the floor serves no path on its own.
set floor $::env(CENSUS_FLOOR)
set file [open $report w]
puts $file "cell\tmaster\tends_at\tsetup_slack_ps\thold_slack_ps\tdelay_ps\tspare_ps"
set count 0
set spare 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {![string match HB* $master] && ![string match hold* $name]} {
        continue
    }
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    set ends {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        lappend ends [get_property $end lib_pin_name]
    }
    set ends [lsort -unique $ends]
    set left [expr {$hold eq "INF" ? "INF" : $hold - $delay}]
    puts $file [join [list $name $master [join $ends ,] $setup $hold [format %.1f $delay] $left] "\t"]
    incr count
    if {$left eq "INF" || $left > $floor} {
        incr spare
    }
}
close $file
puts "hold census: $count hold cells, $spare of them keep more than $floor ps of hold slack without their own delay"
