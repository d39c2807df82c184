# Slice floorplan

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads
file mkdir $build_dir

# read the synthesized netlist
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_checked_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Snap a length to a grid, rounding up or down.
proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps * $grid * 1000.0) / 1000.0}]
}

# Find a macro by its wrapper's instance name.
proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $wrapper"
  }
  return [lindex $found 0]
}

# measure cells and macros
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach kind {data parity tag} wrapper {u_data_a0 u_parity_a u_tag_a0} {
  set master [[find_macro $wrapper] getMaster]
  set ${kind}_width [microns [$master getWidth]]
  set ${kind}_height [microns [$master getHeight]]
}

# Plan the macros against the core's top edge. The data row stands along the north edge, and
# within a copy ways 0 and 1 face each other across one channel and ways 2 and 3 across the
# other. The tag macros of ways 0 and 1 are stacked on the outer side of the first channel's
# mouth and those of ways 2 and 3 on the inner side of the second, pins facing the mouths, where
# the compares sit. The parity macro stands on the seam between the two mouths, and the band on
# either side of it holds the final select and the compare register. Copy B mirrors copy A.
set left $die_margin
set core_width [snap [expr {8 * $data_width + 4 * $channel + $centre_gap}] 0.054 up]
set right [expr {$left + $core_width}]
set data_x [list $left [expr {$left + $data_width + $channel}] [expr {$left + 2 * $data_width + $channel}] [expr {$left + 3 * $data_width + 2 * $channel}]]
set band_top [expr {-$data_height - $macro_gap}]
set plan {}
foreach way {0 1 2 3} x $data_x orient {MY R0 MY R0} {
  lappend plan [list $way data $x [expr {-$data_height}] $orient $data_width $data_height]
}
lappend plan [list {} parity [expr {[lindex $data_x 2] - $parity_width / 2}] [expr {$band_top - $parity_height}] R0 $parity_width $parity_height]
foreach way {0 1 2 3} x [list $left $left [lindex $data_x 3] [lindex $data_x 3]] stack {1 2 1 2} orient {MY MY R0 R0} {
  lappend plan [list $way tag $x [expr {$band_top - $stack * $tag_height - ($stack - 1) * $macro_gap}] $orient $tag_width $tag_height]
}
set mirrored {}
foreach entry $plan {
  lassign $entry way kind x y orient width height
  lappend mirrored [list u_${kind}_a$way $x $y $orient $width $height]
  lappend mirrored [list u_${kind}_b$way [expr {$left + $right - $x - $width}] $y [expr {$orient eq "R0" ? "MY" : "R0"}] $width $height]
}
set plan $mirrored

# Measure the core area that the macros and their row halos take, as a union clipped to the core.
set halo_x [lindex $row_halo 0]
set halo_y [lindex $row_halo 1]
set halos {}
foreach entry $plan {
  lassign $entry name x y orient width height
  lappend halos [list [expr {max($left, $x - $halo_x)}] [expr {$y - $halo_y}] [expr {min($right, $x + $width + $halo_x)}] [expr {min(0.0, $y + $height + $halo_y)}]]
}
set edges_x [lsort -real -unique [concat {*}[lmap box $halos {list [lindex $box 0] [lindex $box 2]}]]]
set edges_y [lsort -real -unique [concat {*}[lmap box $halos {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
foreach x0 [lrange $edges_x 0 end-1] x1 [lrange $edges_x 1 end] {
  foreach y0 [lrange $edges_y 0 end-1] y1 [lrange $edges_y 1 end] {
    foreach box $halos {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
        set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}

# Size the core so that the cells fill half of the area left beside the macros.
set needed [expr {($cell_area / $utilization + $blocked) / $core_width}]
set least [expr {$data_height + $macro_gap + $parity_height + 4.0}]
set core_height [snap [expr {max($needed, $least)}] 0.27 up]
set free [expr {$core_width * $core_height - $blocked}]
puts [format "floorplan: cells %.1f um2, macros and halos %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $blocked $core_width $core_height [expr {100.0 * $cell_area / $free}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $left $die_margin $right [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros with their pins on M4 tracks.
set top [expr {$die_margin + $core_height}]
set row_y [snap [expr {$top - $data_height}] 0.048]
foreach entry $plan {
  lassign $entry name x y orient
  set y [snap [expr {$top + $y}] 0.048]
  place_macro -macro_name [[find_macro $name] getName] -location [list [snap $x 0.001] $y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# check the macros
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] has orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $box
}
puts "floorplan: [expr {[llength $boxes] / 2}] macros placed"

# Place the pins on the south edge, centred, one interface after the other, with clk and the
# scan ports in the middle, where every scan chain starts and ends.
set pin_groups {
  rst_n
  req_valid req_ready req_write req_port req_id req_tag req_set req_beat req_be req_wdata
  rsp_valid rsp_ready rsp_port rsp_id rsp_err rsp_write rsp_data
  scan_en scan_in clk scan_out
  miss_valid miss_ready miss_entry miss_line
  fill_valid fill_ready fill_entry fill_beat fill_data
  evict_valid evict_ready evict_beat evict_line evict_data
  err_valid err_copy err_tag err_fatal err_set err_way err_beat
  cfg_inject_en cfg_inject_copy cfg_inject_tag cfg_inject_done
}
set pins {}
foreach group $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index] && $base eq $group} {
      lappend members [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  foreach member [lsort -integer -index 0 $members] {
    lappend pins [lindex $member 1]
  }
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {[llength $pins] != $signal_count} {
  error "floorplan: [llength $pins] of $signal_count ports are in the pin order"
}
set pin_start [expr {($left + $right) / 2 - ([llength $pins] - 1) * $pin_pitch / 2}]
set pin_start [expr {[snap [expr {$pin_start - 0.012}] 0.048] + 0.012}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $pin_start [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  set pin_start [expr {$pin_start + $pin_pitch}]
}
puts "floorplan: [llength $pins] pins on $pin_layer, [format %.1f [expr {[llength $pins] * $pin_pitch}]] um of the south edge"

# rows, taps and routing layers
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y
set_routing_layers -signal $min_layer-$max_layer

# Keep the channels between facing data macros at low density, so that they hold the way
# select and leave their tracks to the macro pins. The blockages stop short of the tap cells
# at the row ends, which the legalizer would else report as blocked.
set tap_width [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set inset [expr {$halo_x + $tap_width + 0.108}]
foreach x [list [lindex $data_x 0] [lindex $data_x 2]] {
  set channel_left [expr {$x + $data_width}]
  set mirror_left [expr {$left + $right - $channel_left - $channel}]
  foreach channel_x [list $channel_left $mirror_left] {
    create_blockage -region [list [expr {$channel_x + $inset}] $row_y [expr {$channel_x + $channel - $inset}] $top] -max_density $channel_density
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $via_m5_m6_pitch
define_pdn_grid -name macros -macro -default -halo [list $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Swap every flop for its scan twin, with the enable on scan_en and the scan input open.
source $root/flow/common/scan_swap.tcl

# check the grid and write the floorplan
report_utilization floorplan
check_supplies -floorplanning
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
