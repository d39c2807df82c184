# Top scan chains reordered by clock leaf

# Find the scan input pin that a net reaches, directly or through buffers and inverters
proc next_scan_pin {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$name eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Follow a chain from its scan input, and return its flops in order
proc chain_flops {port} {
    set flops {}
    set pin [next_scan_pin [[$::block findBTerm "scan_in\[$port\]"] getNet]]
    while {$pin ne ""} {
        set flop [$pin getInst]
        lappend flops $flop
        set pin [next_scan_pin [[$flop findITerm QN] getNet]]
    }
    return $flops
}

# Count the top's own chains after those of the slices
set slice_master_object [[$block findInst u_slice0] getMaster]
set slice_chains [llength [lsearch -all -regexp [lmap mterm [$slice_master_object getMTerms] {$mterm getName}] {^scan_in\[}]]
set scan_width [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set top_clock_chain_first [expr {2 * $slice_columns * $slice_chains}]

# Keep each chain's flops on one clock leaf together, leaves in the order the chain first met them
# Two neighbours on one leaf share all but the last clock net, so their hold check carries almost no
# derate. Hops between leaves of different clock gates needed about 50 ps of hold delay each at FF.
# The chain keeps its head net and its last flop, which drives the scan output through whatever
# buffers the repairs left there.
set reordered 0
set lengths {}
for {set port $top_clock_chain_first} {$port < $scan_width} {incr port} {
    set flops [chain_flops $port]
    if {[llength $flops] < 3} {
        continue
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set last [lindex $flops end]
    set leaf_rank [dict create]
    set keyed {}
    set index 0
    foreach flop [lrange $flops 0 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $leaf_rank $leaf]} {
            dict set leaf_rank $leaf $index
        }
        lappend keyed [list [dict get $leaf_rank $leaf] $index $flop]
        incr index
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    lappend order $last

    # Wire the flops in the new order
    set previous_net $head_net
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }
    lappend lengths [llength $order]
    incr reordered
}
puts "scan order: $reordered chains ordered by clock leaf, [tcl::mathop::+ {*}$lengths] flops, longest [tcl::mathfunc::max {*}$lengths]"
