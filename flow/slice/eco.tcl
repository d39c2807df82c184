# Slice closure on the routed database

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source $root/flow/common/hold_cells.tcl
set_thread_count $threads

# Read the routed slice at SS, TT and FF, as sign-off does, because the register that the port
# budgets count from is the one nearest the mean clock arrival over every corner loaded.
define_corners slow typical fast
foreach {corner kit} {slow SS typical TT fast FF} {
  foreach lib [corner_libraries $kit] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Extract, then read the constraints again, so that the port budgets count from the register that
# sits at the mean clock arrival on the extracted wires, as in the final stage and sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "eco: port budgets count from [get_full_name [lindex [at_mean_arrival clk] 3]]"

# Free scan_en from its case value, so that the repair sees the slew on its tree and hold on the
# scan inputs, which sign-off also judges. Held at 0, the tree was left alone, and a layout with
# denser M5 straps had 56 clock-gate SE pins over the slew limit at SS.
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Setup slack aimed for on the extracted routes, and the router's time for the repair's rounds
set eco_setup_margin 8
set eco_route_time_limit 1200

# Every input port must reach the slice's logic through a buffer, which sign-off also judges. The
# route stage's rebuilding of logic can join gates to a port's own net (req_wdata[94] in one
# layout), so such ports get a buffer beside their pin again, and the port nets are then left
# alone by the repair.
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_buffer_inset 1.5

proc bare_input_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {round($::port_buffer_inset * $units)}]
  set made 0
  foreach bterm [bare_input_ports] {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net [[$bterm getNet] getName] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name port_buf -net_name port_net]
    puts "eco: input [$bterm getName] joined logic without a buffer, buffered by [get_full_name $buffer]"
    incr made
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {CLOCK POWER GROUND}} {
      set_dont_touch [[$bterm getNet] getName]
    }
  }
  return $made
}

# Hold cells of the slice are buffers that the hold repair named. A port budget into the request
# queue's payload missed setup by 1.3 ps at sign-off through one of them, with hold to spare.
proc slice_hold_cell {inst} {
  return [string match hold* [get_full_name $inst]]
}
set recover_setup_slack 5
set recover_hold_floor 20

# Lock the clock tree's buffers and gates during the repair, so that legalization never moves one.
# Revision B's closure moved a tree buffer by 54 nm, which its frozen clock tree does not allow.
proc clock_tree_insts {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
          continue
        }
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}
set clock_insts [clock_tree_insts]
foreach inst $clock_insts {
  $inst setPlacementStatus LOCKED
}
puts "eco: [llength $clock_insts] clock tree cells locked during the repair"

# Repair setup and hold on the extracted routes, and route the changed nets again
set eco_markers -1
source_hook slice_eco
foreach inst $clock_insts {
  $inst setPlacementStatus PLACED
}
if {[llength [bare_input_ports]] > 0} {
  error "eco: inputs still join logic without a buffer: [lmap bterm [bare_input_ports] {$bterm getName}]"
}

# Each SRAM has its signal pins on M4 at one edge, in line with its M4 supply bars, which stop
# 24 nm short of the pins. The SRAMs have no layout, so only the grid's M4-M5 vias on the bars and
# the routed wires into the pins are drawn. Where an M5 strap crosses the bars right at the pin
# edge (the mirrored data macro u_data_b1), the via's M4 cover ended 36 nm from the wire of the pin
# on the same track, under the 40 nm line-end spacing of the deck (M4.S.2, found at sign-off of
# the top). Remove the grid vias whose M4 cover comes within via_pin_clearance of a macro's signal
# pins: the bars stay fed by the other straps over the macro.
# Grid vias on the SRAM supply bars stay this far from the SRAM signal pins (the deck's line-end
# spacing on M4 is 40 nm, and a pin's wire may end at the pin's inner edge).
set via_pin_clearance 0.1

proc macro_pin_band {inst} {
  set lo {}
  set hi {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$lo eq "" || [$box xMin] < $lo} { set lo [$box xMin] }
    if {$hi eq "" || [$box xMax] > $hi} { set hi [$box xMax] }
  }
  return [list $lo $hi]
}

proc remove_pin_edge_vias {clearance} {
  set block [ord::get_db_block]
  set gap [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band [macro_pin_band $inst]
      if {[lindex $band 1] - [lindex $band 0] > 0.1 * [$block getDbUnitsPerMicron]} {
        error "eco: signal pins of [$inst getName] are not at one edge"
      }
      lappend macros [list $inst $band [$inst getBBox]]
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getName] ne "M4"} {
            continue
          }
          set x0 [expr {$vx + [$cut xMin]}]
          set x1 [expr {$vx + [$cut xMax]}]
          foreach macro $macros {
            lassign $macro inst band box
            if {$vy < [$box yMin] || $vy > [$box yMax]} {
              continue
            }
            lassign $band lo hi
            if {max($lo - $x1, $x0 - $hi) < $gap} {
              odb::dbSBox_destroy $sbox
              incr removed
              break
            }
          }
          break
        }
      }
    }
  }
  puts "eco: removed $removed grid vias within $clearance um of a macro's signal pins"
}
remove_pin_edge_vias $via_pin_clearance

report_utilization eco
check_placement -verbose
check_antennas -report_file $build_dir/eco.antenna.rpt
write_db $build_dir/eco.odb

# Stop on a marker or an antenna that the repair left.
if {$eco_markers != 0} {
  error "eco: $eco_markers routing markers left"
}
if {[file size $build_dir/eco.antenna.rpt] > 0} {
  error "eco: antennas left, see $build_dir/eco.antenna.rpt"
}
puts "eco: no violations and no antennas left"
