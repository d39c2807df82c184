# Functional patch on the routed slice

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads

# read revision A's routed and closed slice at SS and FF
read_corners
read_db $::env(PATCH_START)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source $::env(PATCH_FILE)
puts "patch: [llength $patch_cells] cells and [llength $patch_registers] registers to add,\
  [llength $patch_rewires] pins to move, [llength $patch_dead] cells to remove"

# Keep every placed cell's origin, to count the moves at the end.
set origin {}
foreach inst [$block getInsts] {
  dict set origin [$inst getName] [$inst getLocation]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

# Open an incremental global route before the edits, so that it routes what they touch.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental

# add the new cells and nets
foreach cell $patch_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  odb::dbInst_create $block $master $name
}

# New registers become scan flops like every other register.
array set scan_twin $scan_swap
foreach register $patch_registers {
  lassign $register name master
  if {![regexp {^(DFFHQNx[0-9]+)_(.*)$} $master -> stem flavour] || ![info exists scan_twin($stem)]} {
    error "patch: register $name is a $master, which has no scan twin"
  }
  odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($stem)_$flavour] $name
}
foreach name $patch_nets {
  odb::dbNet_create $block $name
}

# wire the new cells, leaving the new registers' clocks to the tree below
set clock_of {}
foreach item $patch_connections {
  lassign $item inst_name pin net_name
  set inst [find_inst $inst_name]
  set net [find_net $net_name]
  if {$pin eq "CLK"} {
    dict set clock_of [$inst getName] $net
    continue
  }
  [$inst findITerm $pin] connect $net
}

# move the changed endpoints
if {[llength $patch_ports]} {
  error "patch: output ports $patch_ports change, which this stage does not edit"
}
foreach item $patch_rewires {
  lassign $item inst_name pin old_name net_name
  set net [find_net $net_name]
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "patch: $inst_name/$pin is on [[$iterm getNet] getName], not $old_name"
  }
  $iterm disconnect
  $iterm connect $net
}

# remove the cells that drive nothing now
foreach name $patch_dead {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# Place each new cell at the centre of the cells that it connects to, each net counted with its
# weight: the nets of the change's late paths count more, so that their cells gather near the
# late nets and the registers they end at, and the early terms take the long wires.
if {![info exists patch_weights]} {
  set patch_weights [dict create]
}
proc connected_centre {inst} {
  set sx 0.0
  set sy 0.0
  set sw 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set weight 1.0
    if {[dict exists $::patch_weights [$net getName]]} {
      set weight [dict get $::patch_weights [$net getName]]
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set sx [expr {$sx + $weight * $x}]
      set sy [expr {$sy + $weight * $y}]
      set sw [expr {$sw + $weight}]
    }
  }
  if {$sw == 0.0} {
    return {}
  }
  return [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
}
set new_insts {}
foreach cell $patch_cells {
  lappend new_insts [find_inst [lindex $cell 0]]
}
foreach register $patch_registers {
  lappend new_insts [find_inst [lindex $register 0]]
}
# Cells fed only by other new cells take their place from a later pass; chains of new cells settle
# over the passes.
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set centre [connected_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "patch: [$inst getName] has no placed neighbour"
  }
}

# Find the root of a clock net above buffers and inverters: a clock gate's output or a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "patch: clock net [$net getName] has no root within 40 buffers"
}

# Return the next scan flop after a register, and the input on the register's own output net that
# leads to it (its scan input, or the first hold cell on the way).
proc scan_successor {register} {
  set net [[$register findITerm QN] getNet]
  set head {}
  for {set depth 0} {$depth < 20} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] [expr {$head eq {} ? $iterm : $head}]]
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next eq {}} {
      return {}
    }
    if {$head eq {}} {
      set head $next
    }
    set net [[[$next getInst] findITerm Y] getNet]
  }
  return {}
}

# Clock each new register from the leaf of its nearest register on the same root, and splice it into
# that register's scan chain, ahead of the hold cells that lead to the next flop.
foreach register $patch_registers {
  set inst [find_inst [lindex $register 0]]
  set root [clock_root [dict get $clock_of [$inst getName]]]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]]} {
      lassign [$other getLocation] ox oy
      lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $ranked] {
    set other [lindex $candidate 1]
    set clock [[$other findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_root $clock] eq $root && [llength [scan_successor $other]]} {
      set best $candidate
      break
    }
  }
  if {$best eq {}} {
    error "patch: no register on clock root $root for [$inst getName]"
  }
  set neighbour [lindex $best 1]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lassign [scan_successor $neighbour] successor head
  set head_net [[$neighbour findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$inst getName]_scan]
    [$inst findITerm QN] connect $output
  }
  $head disconnect
  $head connect $output
  [$inst findITerm SI] connect $head_net
  puts "patch: [$inst getName] clocked beside [$neighbour getName] on $root, scanned between it and [$successor getName]"
}

# Legalize the new cells alone: every other cell is locked where it stands.
set locked {}
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# count the cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $origin $name] && [dict get $origin $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "patch: [llength $new_insts] cells added, [llength $patch_dead] removed, $moved moved"

# Reroute every net that the patch touched: their old wires are destroyed first.
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach item $patch_rewires {
  foreach name [lrange $item 2 3] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/patch.congestion.rpt
detailed_route -output_drc $build_dir/patch.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $build_dir/patch.antenna.rpt

# time the patched slice on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
report_tns
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/route.odb
