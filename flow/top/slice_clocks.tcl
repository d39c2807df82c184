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

# Find the earliest and latest arrival at the top's registers that send to a slice or take from it.
# These registers, not the mean of all the top's registers, set the skew across that slice's
# boundary, and the largest skew is least with the slice's registers midway between the two. Aimed
# at their mean instead, in run x2, the north slices met the grant registers at the centre but
# came up to 86.5 ps after the column registers below them.
proc neighbour_arrival {slice} {
    set inputs {}
    set outputs {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set pin [get_pins [$slice getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
            continue
        }
        lappend clock_pins $start
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} {
            continue
        }
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_macro]} {
            continue
        }
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
    set arrivals {}
    foreach pin [lsort -unique $clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "slice clocks: no top register sends to or takes from [$slice getName]"
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

# The placement's estimate of the clock wires and the view's mid latency leave each slice later
# than the registers it meets. The flat check of run x2 (make boundary-skew, ranges into and out of
# each slice at SS and FF) found the least largest skew with these shifts of each slice's target,
# about 25 ps for the south row and 48 ps for the north row, whose clocks cross the south slices on
# M7. On the slice of the mended RTL, slices 0 and 1 sent to the columns 61.5 and 62.0 ps early at
# SS with the shifts of x2, so theirs are 6 ps smaller.
set slice_clock_shift {u_slice0 -21 u_slice1 -22 u_slice2 -19 u_slice3 -25 u_slice4 -49 u_slice5 -44 u_slice6 -48 u_slice7 -52}

# Delay the top's tree by whole buffers until every slice can be met, each against the registers
# that it meets
set lag 0.0
foreach slice $slices {
    set name [$slice getName]
    lassign [neighbour_arrival $slice] earliest latest
    set reach [expr {[late_arrival $name/clk] + $slice_latency - ($earliest + $latest) / 2 - [dict get $slice_clock_shift $name]}]
    set lag [expr {max($lag, $reach)}]
}
set added [delay_pin [$root findITerm A] top_clock_delay [expr {max(0, int(ceil($lag / $buffer_delay)))}]]
estimate_parasitics -placement
puts [format "slice clocks: %d buffers ahead of the top's tree, mean register arrival %.1f ps, slice tree %.1f ps" \
    $added [mean_clock_arrival clk slow] $slice_latency]

# Trim a slice's arrival by the size of its chain's first buffer, which drives the longest wire:
# a weaker one adds up to about one buffer's delay in steps of a few ps.
set trim_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}
proc trim_slice {name target} {
    set head [$::block findInst ${name}_clock_0]
    set best {}
    foreach master $::trim_masters {
        $head swapMaster [[ord::get_db] findMaster $master]
        set miss [expr {abs([late_arrival $name/clk] - $target)}]
        if {$best eq {} || $miss < [lindex $best 0]} {
            set best [list $miss $master]
        }
    }
    $head swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return [lindex $best 1]
}

# Delay each slice by whole buffers at the head of its chain and trim the rest. Legalizing the
# buffers moves them, so each slice is measured again on the legal places, given another whole
# buffer where it still comes early by more than half of one, and trimmed again. On the first
# layout of the crossbar top, u_slice5 came out 33 ps early after a single pass.
set slice_targets {}
foreach slice $slices {
    set name [$slice getName]
    lassign [neighbour_arrival $slice] earliest latest count
    set slice_target [expr {($earliest + $latest) / 2 - $slice_latency + [dict get $slice_clock_shift $name]}]
    dict set slice_targets $name $slice_target
    set early [expr {$slice_target - [late_arrival $name/clk]}]
    set whole [expr {max(0, int(floor($early / $buffer_delay)))}]
    delay_pin [[$block findInst ${name}_clock_0] findITerm A] ${name}_clock_delay $whole
    set first [trim_slice $name $slice_target]
    puts [format "slice clocks: %s aimed at %.1f ps from %d neighbour registers at %.1f to %.1f ps, %d delay buffers, first buffer %s" \
        $name $slice_target $count $earliest $latest $whole $first]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach slice $slices {
    set name [$slice getName]
    set slice_target [dict get $slice_targets $name]
    set early [expr {$slice_target - [late_arrival $name/clk]}]
    if {$early > $buffer_delay / 2} {
        set extra [expr {int(round($early / $buffer_delay))}]
        delay_pin [[$block findInst ${name}_clock_0] findITerm A] ${name}_clock_more $extra
        puts [format "slice clocks: %s %.1f ps early on legal places, %d more delay buffers" $name $early $extra]
    }
    trim_slice $name $slice_target
}
global_connect
detailed_placement

# Report where each slice clock pin landed
estimate_parasitics -placement
foreach slice $slices {
    set name [$slice getName]
    puts [format "slice clocks: %s/clk at %.1f ps, %+.1f ps from its target" $name \
        [late_arrival $name/clk] [expr {[late_arrival $name/clk] - [dict get $slice_targets $name]}]]
}
