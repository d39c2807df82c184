# Slice clock pins on the top's tree

# Read the insertion delay of a slice view's clock pin, midway between its early and late values
proc view_tree_latency {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set total 0.0
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\[^v\]*values\\(\"(\[^\"\]*)\""
        if {![regexp $pattern $text -> values]} {
            error "slice clocks: $lib has no ${kind}_clock_tree_path"
        }
        set values [split $values ,]
        set total [expr {$total + [lindex $values [expr {min(2, [llength $values] - 1)}]]}]
    }
    return [expr {$total / 2}]
}

# Aim each slice pin so that its own tree ends with the top's registers at SS
set slice_latency [view_tree_latency $slice_slow_lib]
set repeater_length 80.0

# Add a buffer driven from a net at a place, and return its output net
proc add_clock_buffer {name master net x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Put delay buffers in front of an input pin, and return their count
proc delay_pin {iterm prefix count} {
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$iterm getNet]
        $iterm disconnect
        $iterm connect [add_clock_buffer ${prefix}_$index $::slice_clock_buffer $input $x $y]
    }
    return $count
}

# Return the late arrival of a pin at SS
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Branch a slice clock root off the clock port's net beside the tree's root buffer
set root [$block findInst clkbuf_0_clk]
lassign [$root getLocation] root_x root_y
set spine [add_clock_buffer slice_clock_root $slice_clock_root_buffer [[$root findITerm A] getNet] $root_x $root_y]

# Run a repeater chain from there to each slice
# The chain follows the channel between the slice rows, one buffer every repeater_length um, and
# its last buffer drives the pin, over the south slice on M7 for slices of the south row. That run
# is 145 um, so the last buffer is the strong one: a BUFx16f left 114 ps of slew at the pin, which
# slowed the slice's own outputs by 150 ps.
foreach slice $slices {
    set pin [$slice findITerm clk]
    set pin_x [[$pin getBBox] xCenter]
    set length [expr {double(abs($pin_x - $root_x)) / $units}]
    set segments [expr {max(1, int(ceil($length / $repeater_length)))}]
    set net $spine
    for {set index 0} {$index < $segments} {incr index} {
        set x [expr {$root_x + ($pin_x - $root_x) * double($index + 1) / $segments}]
        set master [expr {$index == $segments - 1 ? $slice_clock_root_buffer : $slice_clock_buffer}]
        set net [add_clock_buffer [$slice getName]_clock_$index $master $net $x $root_y]
    }
    $pin connect $net
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay the top's tree by whole buffers until the latest slice can be met
set register_latency [mean_clock_arrival clk slow]
set latest 0.0
foreach slice $slices {
    set latest [expr {max($latest, [late_arrival [$slice getName]/clk] + $slice_latency)}]
}
set lag [expr {$latest - $register_latency}]
set added [delay_pin [$root findITerm A] top_clock_delay [expr {max(0, int(ceil($lag / $buffer_delay)))}]]
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $slice_latency}]
puts [format "slice clocks: %d buffers ahead of the top's tree, registers at %.1f ps, slice tree %.1f ps, pin target %.1f ps" \
    $added $register_latency $slice_latency $target]

# Delay each slice that comes early by whole buffers at the head of its chain
foreach slice $slices {
    set name [$slice getName]
    set early [expr {$target - [late_arrival $name/clk]}]
    delay_pin [[$block findInst ${name}_clock_0] findITerm A] ${name}_clock_delay [expr {max(0, int(round($early / $buffer_delay)))}]
}
global_connect
detailed_placement

# Report where each slice clock pin landed
estimate_parasitics -placement
foreach slice $slices {
    set name [$slice getName]
    puts [format "slice clocks: %s/clk at %.1f ps, %+.1f ps from target" $name \
        [late_arrival $name/clk] [expr {[late_arrival $name/clk] - $target}]]
}
