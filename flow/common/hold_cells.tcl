# Hold cells on late paths

# Give a hold cell's setup slack, hold slack and least delay, from its output pin
proc hold_cell_slacks {name} {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    return [list [get_property $output slack_max] [get_property $output slack_min] $delay]
}

# Remove the hold cells (those for which the command chosen returns 1) on late paths, latest
# first, one at a time while the hold slack through each stays above the floor without it. The timing is updated after each removal, so a chain of hold
# cells gives up only as many as its hold slack allows. Only cells with one load go: hold repair
# also splits a net's loads behind a hold cell, and taking such a cell out of the scan_en tree left
# SE pins at up to 1.1 ns of slew.
proc recover_hold_cells {setup_limit hold_floor chosen} {
    set candidates {}
    foreach inst [get_cells -hierarchical *] {
        if {![{*}$chosen $inst]} {
            continue
        }
        set name [get_full_name $inst]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
        if {[llength $loads] != 1} {
            continue
        }
        set setup [lindex [hold_cell_slacks $name] 0]
        if {$setup ne "INF" && $setup < $setup_limit} {
            lappend candidates [list $setup $name]
        }
    }
    set removed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        set name [lindex $candidate 1]
        lassign [hold_cell_slacks $name] setup hold delay
        if {$setup < $setup_limit && $hold - $delay > $hold_floor} {
            remove_buffers $name
            incr removed
        }
    }
    puts "hold cells: $removed of [llength $candidates] hold cells on late paths removed"
    return $removed
}
