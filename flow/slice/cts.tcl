# Slice clock tree

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads

# read the placement at SS and FF
read_corners
read_db $build_dir/place.odb
read_checked_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The platform's clock wire value is an average over all layers. Estimate the tree on M5, where
# it is routed.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock before the tree is built. The tree builder would put
# them on a tree of their own, clocked well before the registers around them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins set aside"

# Build the register tree, with the router's own options from the tool folder where it has any.
set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
source_hook slice_cts
clock_tree_synthesis {*}$clock_tree_options

# Find the scan input that a net reaches, directly or through buffers and inverters.
proc scan_input_on {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Reorder each scan chain so that the flops of one clock leaf follow each other, leaves in the
# order in which the chain first meets them. A hop between leaves behind different clock gates
# needs tens of picoseconds of hold delay at FF, a hop within a leaf almost none. Every chain keeps
# its head and its last flop, so a synchroniser's first stage stays off the end.
set reordered 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set flops {}
  set pin [scan_input_on [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$pin ne {}} {
    lappend flops [$pin getInst]
    set pin [scan_input_on [[[$pin getInst] findITerm QN] getNet]]
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set rank [dict create]
  set keyed {}
  foreach flop [lrange $flops 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    lappend keyed [list [dict get $rank $leaf] [llength $keyed] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  lappend order [lindex $flops end]
  set previous $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  incr reordered [llength $order]
}

# Remove the buffers and inverters that the old order left without a load.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}
puts "scan order: $reordered flops in $chain chains ordered by clock leaf, $removed unloaded buffers removed"

# Map the ungated part of the tree: every net reached from the clock port through buffers alone,
# with the net that feeds it. A macro must never hang on a net behind a clock gate.
proc ungated_tree {} {
  set root [[$::block findBTerm clk] getNet]
  set parents [dict create $root {}]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $parents $out]} {
        dict set parents $out $net
        lappend queue $out
      }
    }
  }
  return $parents
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the ungated leaf buffer nearest to a point, that is one that drives register clock pins, and
# give the nets from its own up to the root's child, with the buffer's place.
proc tree_branch_near {parents point} {
  lassign $point x y
  set best {}
  set best_distance inf
  dict for {net parent} $parents {
    set driver [$net getFirstOutput]
    if {$parent eq {} || $driver eq "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [pin_location $driver] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
      set place [list $px $py]
    }
  }
  set branch {}
  while {$best ne {} && [dict get $parents $best] ne {}} {
    lappend branch $best
    set best [dict get $parents $best]
  }
  return [list $branch $place]
}

# Give each SRAM two clock buffers of its own: a strong one beside the tree, which drives the long
# wire up the macro channel, and one at the pin, because the macro clock pin loads a net as much as
# fifty register clock pins. Feed them from the level of the branch that clocks the macro closest
# to its lead on the mean register arrival at SS.
set parents [ungated_tree]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
foreach pin $macro_clock_pins {
  lassign [tree_branch_near $parents [pin_location $pin]] branch place
  $pin connect [lindex $branch 0]
  set name [[$pin getInst] getName]
  set microns [lmap value [pin_location $pin] {expr {double($value) / $dbu}}]
  set pin_buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] \
    -location $microns -buffer_name clkbuf_macro]
  set microns [lmap value $place {expr {double($value) / $dbu}}]
  set driver [insert_buffer -buffer_cell $macro_clock_driver -load_pins [get_pins [get_name $pin_buffer]/A] \
    -location $microns -buffer_name clkbuf_macro_drive]
  set input [[$block findInst [get_name $driver]] findITerm A]
  set best_gap inf
  foreach net $branch {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {abs($arrival - $target) < $best_gap} {
      set best_gap [expr {abs($arrival - $target)}]
      set best $net
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best
  puts [format "clock tree: %s on %s, %.1f ps against %.1f" $name [$best getName] $best_arrival $target]
}

# Read the constraints again on the built tree and its estimated wires, so that the port budgets
# count from the mean arrival at the registers.
estimate_parasitics -placement
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# repair setup at SS and hold at FF
source_hook slice_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies
report_utilization cts

# timing at both corners
estimate_parasitics -placement
report_clock_skew -setup > $build_dir/cts.clock.rpt
report_clock_skew -hold >> $build_dir/cts.clock.rpt
report_clock_latency >> $build_dir/cts.clock.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/cts.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $build_dir/cts.timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
check_constrained $build_dir/cts.check_setup.rpt

write_db $build_dir/cts.odb
