# Scan chain stitching by location

set stitch_db [ord::get_db]
set scan_buffer [$stitch_db findMaster BUFx2_ASAP7_75t_L]

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Put a buffer between two nets, beside a flop of the chain.
proc add_scan_buffer {name from_net to_net beside} {
  set buffer [odb::dbInst_create $::block $::scan_buffer $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  lassign [$beside getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc chain_end_excluded {inst} {
  foreach pattern $::chain_end_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Take one chain for each scan_in port.
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}

# Collect the scan flops and the centre of the scan pins, which every chain starts and ends near.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set centre_x 0.0
set centre_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    lassign [pin_centre [$block findBTerm $port]] x y
    set centre_x [expr {$centre_x + $x / (2.0 * $chain_count)}]
    set centre_y [expr {$centre_y + $y / (2.0 * $chain_count)}]
  }
}
set chain_size [expr {int(ceil(double([llength $flops]) / $chain_count))}]
if {$chain_size > $chain_limit} {
  error "scan stitch: [llength $flops] flops need chains of $chain_size, over $chain_limit"
}

# Cut the flops into wedges of equal count around the pin centre, one chain each.
set by_angle {}
foreach inst $flops {
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $centre_y}]
  lappend by_angle [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
}
set by_angle [lsort -real -index 0 $by_angle]

set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wedge [lrange $by_angle [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]
  set half [expr {[llength $wedge] / 2}]

  # Run out along one half of the wedge and back along the other.
  set order {}
  foreach entry [lsort -real -index 1 [lrange $wedge 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -real -decreasing -index 1 [lrange $wedge $half end]] {
    lappend order [lindex $entry 2]
  }

  # Keep a synchroniser's first stage off the end of the chain.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [chain_end_excluded [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # link the flops
  set previous {}
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {$previous eq {}} {
      set in_net [odb::dbNet_create $block scan_in_buffer_${chain}_net]
      $scan_input connect $in_net
      add_scan_buffer scan_in_buffer_$chain [[$block findBTerm scan_in\[$chain\]] getNet] $in_net $inst
    } else {
      $scan_input connect [[$previous findITerm QN] getNet]
    }
    set previous $inst
  }

  # Drive scan_out from the last flop in place of the constant.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  add_scan_buffer scan_out_buffer_$chain [[$previous findITerm QN] getNet] $out_net $previous
  set longest [expr {max($longest, [llength $order])}]
}

# Remove the tie cells and buffers that drove the constant scan outputs.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TIE|BUF)} [$master getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}

puts "scan stitch: [llength $flops] flops in $chain_count chains of at most $longest, $removed constant drivers removed"
