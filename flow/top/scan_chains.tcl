# Top scan chains by clock and location
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Number the top's chains after those of the slices, with the pclk chain last
set slice_master [[$block findInst u_slice0] getMaster]
set slice_chains [llength [lsearch -all -regexp [lmap mterm [$slice_master getMTerms] {$mterm getName}] {^scan_in\[}]]
set scan_width [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set top_clock_chain_first [expr {2 * $slice_columns * $slice_chains}]
set top_pclk_chain [expr {$scan_width - 1}]
set top_clock_chains [expr {$top_pclk_chain - $top_clock_chain_first}]

# Sort the scan flops of each clock
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domain_flops $source]} {
        error "scan chains: [$inst getName] is clocked from '$source'"
    }
    dict lappend domain_flops $source $inst
}

# Cut the strip into sections of equal count, west to east, and snake through each in bands
set chains {}
set clock_flops {}
foreach inst [dict get $domain_flops clk] {
    lassign [$inst getLocation] x y
    lappend clock_flops [list $x $y $inst]
}
set clock_flops [lsort -integer -index 0 $clock_flops]
set chain_size [expr {int(ceil(double([llength $clock_flops]) / $top_clock_chains))}]
for {set chain 0} {$chain < $top_clock_chains} {incr chain} {
    set section [lrange $clock_flops [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]
    lappend chains [expr {$top_clock_chain_first + $chain}] $section
}
set pclk_flops {}
foreach inst [dict get $domain_flops pclk] {
    lassign [$inst getLocation] x y
    lappend pclk_flops [list $x $y $inst]
}
lappend chains $top_pclk_chain [lsort -integer -index 0 $pclk_flops]

set band [expr {round($scan_band_width * [$block getDbUnitsPerMicron])}]
set longest 0
foreach {port section} $chains {
    if {[llength $section] > $scan_max_chain} {
        error "scan chains: chain $port holds [llength $section] flops, over $scan_max_chain"
    }
    set keyed {}
    foreach entry $section {
        lassign $entry x y inst
        set column [expr {$x / $band}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }

    # Keep a synchroniser's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $scan_end_exclude [[lindex $order $last] getName]]} {
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $in_net
    }
    set previous_net $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set out_net [$scan_out getNet]
    if {[llength [$out_net getBTerms]] > 1} {
        $scan_out disconnect
        set out_net [odb::dbNet_create $block "scan_out_$port"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $scan_buffer_master scan_out_buffer_$port]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    set longest [expr {max($longest, [llength $order])}]
}

# Remove the tie cells and buffers that drove the constant scan outputs
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts [format "scan chains: %d clk flops in %d chains, %d pclk flops, longest %d, %d constant drivers removed" \
    [llength $clock_flops] $top_clock_chains [llength $pclk_flops] $longest $removed]
