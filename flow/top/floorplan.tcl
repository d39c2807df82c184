# Top floorplan
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $thread_count
file mkdir $build_dir

# Read the kit, the slice view and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $slvt_cell_lef
read_lef $slice_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $slice_slow_lib
read_verilog $netlist
link_design $design
read_checked_sdc $func_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $units}]
set slice_height [expr {double([$slice getHeight]) / $units}]

# Size the die from the slice outline
set site_width 0.054
set row_height 0.27
# Columns stand a whole number of bump pitches apart
set column_pitch [expr {ceil(($slice_width + $channel_width) / $bump_pitch) * $bump_pitch}]
set row_pitch [expr {ceil(($slice_height + $channel_width) / $row_height) * $row_height}]
set south_row_y [expr {ceil($strip_height / $row_height) * $row_height}]
set array_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set die_width [expr {2 * $array_x + ($slice_columns - 1) * $column_pitch + $slice_width}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {$south_row_y + $row_pitch + $slice_height + $edge_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "Die %.3f x %.3f um, slice %.3f x %.3f um, strip %.3f um" \
    $die_width $die_height $slice_width $slice_height $south_row_y]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place slice k south and slice k+4 north in column k, with their pins on the top's tracks
for {set column 0} {$column < $slice_columns} {incr column} {
    set x [expr {$array_x + $column * $column_pitch}]
    foreach {index y} [list $column $south_row_y [expr {$column + $slice_columns}] [expr {$south_row_y + $row_pitch}]] {
        place_macro -macro_name u_slice$index -location [list $x $y] -orientation R0
        set instance [$block findInst u_slice$index]
        $instance setPlacementStatus FIRM
        lassign [$instance getLocation] placed_x placed_y
        puts [format "u_slice%d at %.3f %.3f" $index [expr {double($placed_x) / $units}] [expr {double($placed_y) / $units}]]
    }
}

# Keep top cells out of the outer margins of the slice array
set array_top [expr {$south_row_y + $row_pitch + $slice_height}]
set array_right [expr {$array_x + ($slice_columns - 1) * $column_pitch + $slice_width}]
create_blockage -region "0 $array_top $die_width $die_height"
foreach y [list $south_row_y [expr {$south_row_y + $row_pitch}]] {
    set y_top [expr {$y + $slice_height}]
    create_blockage -region "0 $y $array_x $y_top"
    create_blockage -region "$array_right $y $die_width $y_top"
}

# Remove the rows above the array, which would otherwise get taps, and those beside the south pins
# The M5 pins block the supply via stacks of every rail under 1 um, so that cells in the lowest rows
# hung on rails fed only from the die's corners (0.69 V of drop at the first IR analysis).
set pin_band [expr {round(($pin_depth + $row_height / 2) * $units)}]
foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_y + round($row_height * $units) > round($array_top * $units) || $row_y < $pin_band} {
        odb::dbRow_destroy $row
    }
}

# Collect the south pins in interconnect order
set bterms [$block getBTerms]
set base_rank [dict create]
foreach bterm $bterms {
    set base [regsub {\[\d+\]$} [$bterm getName] {}]
    if {![dict exists $base_rank $base]} {
        dict set base_rank $base [dict size $base_rank]
    }
}
set south_pins {}
foreach group $south_pin_groups {
    set members {}
    foreach bterm $bterms {
        set name [$bterm getName]
        set base [regsub {\[\d+\]$} $name {}]
        foreach pattern $group {
            if {[string match $pattern $base]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend members [list [dict get $base_rank $base] $bit $name]
                break
            }
        }
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        lappend south_pins [lindex $member 2]
    }
}

# Spread the south pins evenly on M5 tracks
set track_pitch 0.048
set track_offset 0.012
set south_count [llength $south_pins]
set usable [expr {$die_width - 2 * $array_x}]
set pin_pitch [expr {floor($usable / ($south_count - 1) / $track_pitch) * $track_pitch}]
set run [expr {($south_count - 1) * $pin_pitch}]
set first_x [expr {round(($die_width - $run) / 2 / $track_pitch) * $track_pitch + $track_offset}]
puts [format "South edge: %d pins at %.3f um from %.3f to %.3f um" \
    $south_count $pin_pitch $first_x [expr {$first_x + $run}]]
set pin_y [expr {$pin_depth / 2}]
for {set index 0} {$index < $south_count} {incr index} {
    set x [expr {$first_x + $index * $pin_pitch}]
    place_pin -pin_name [lindex $south_pins $index] -layer $pin_layer -location "$x $pin_y" \
        -pin_size "0.024 $pin_depth"
}

# Count the scan ports of one slice and of the top
set slice_chains [llength [lsearch -all -regexp [lmap mterm [$slice getMTerms] {$mterm getName}] {^scan_in\[}]]
set scan_width [llength [lsearch -all -regexp [lmap bterm $bterms {$bterm getName}] {^scan_in\[}]]

# North pins: each column's scan ports above it, clocks and the top's chains at the centre
set north_y [expr {$die_height - $pin_depth / 2}]
set north_pitch [expr {8 * $track_pitch}]
set north_groups {}
for {set column 0} {$column < $slice_columns} {incr column} {
    set members {}
    foreach index [list $column [expr {$column + $slice_columns}]] {
        for {set bit [expr {$slice_chains * $index}]} {$bit < $slice_chains * ($index + 1)} {incr bit} {
            lappend members "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set centre [expr {$array_x + $column * $column_pitch + $slice_width / 2}]
    lappend north_groups [list $centre $members]
}
set members $north_clock_pins
for {set bit [expr {2 * $slice_columns * $slice_chains}]} {$bit < $scan_width} {incr bit} {
    lappend members "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend north_groups [list [expr {$die_width / 2}] $members]
foreach group $north_groups {
    lassign $group centre members
    set run [expr {([llength $members] - 1) * $north_pitch}]
    set first_x [expr {round(($centre - $run / 2) / $track_pitch) * $track_pitch + $track_offset}]
    set index 0
    foreach name $members {
        set x [expr {$first_x + $index * $north_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location "$x $north_y" -pin_size "0.024 $pin_depth"
        incr index
    }
}

# Cut rows at the slices and place taps
# Row pieces narrower than 8 um are dropped, and the halo beside the slices is wide enough that those
# in the channels between columns are among them, as are those in the margins beside the array. Cells
# there drew wires sideways across the slices, where only M7 is free, and global routing overflowed.
set channel_halo [expr {($column_pitch - $slice_width - $narrow_row_width) / 2 + $site_width}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {max($macro_row_halo, $channel_halo)}] -halo_width_y $macro_row_halo \
    -row_min_width $narrow_row_width

# Power grid: rails in the strip, M7 over everything, M8 and M9 mesh
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# Run M7 straps a quarter pitch either side of each slice's centre line, and a VDD M9 strap along it
set slice_box [[$block findInst u_slice0] getBBox]
set slice_centre [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0 / $units}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset [expr {fmod($slice_centre - $m7_strap_pitch / 4, $m7_strap_pitch)}] -starts_with GROUND
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
    -pitch $m9_strap_pitch -offset [expr {fmod($slice_centre, $bump_pitch)}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $supply_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the slices' M6 pins to the M7 straps above them
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $supply_cut_pitch

pdngen

# Add an M7 pair on each slice's centre line, with vias down to its supply stripes and up to M8
foreach via [$block getVias] {
    set name [$via getName]
    if {[string match "via6_7_[expr {round($m7_strap_width * 1000)}]_288_*" $name]} {
        set centre_via(M6) $via
    } elseif {[string match "via7_8_[expr {round($m7_strap_width * 1000)}]_[expr {round($m8_strap_width * 1000)}]_*" $name]} {
        set centre_via(M8) $via
    }
}
foreach layer {M6 M8} {
    if {![info exists centre_via($layer)]} {
        error "floorplan: the grid has no via between M7 and $layer to copy for the slices' centre lines"
    }
}
set m7 [$tech findLayer M7]
set strap_half [expr {round($m7_strap_width / 2 * $units)}]
set pair_half [expr {round(($m7_strap_width + $m7_centre_spacing) / 2 * $units)}]
foreach net {VDD VSS} {
    set supply_wire($net) [lindex [[$block findNet $net] getSWires] 0]
    set m8_rows($net) {}
    foreach box [$supply_wire($net) getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            lappend m8_rows($net) [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set m8_rows($net) [lsort -integer -unique $m8_rows($net)]
}
set centre_vias 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $slice_master} {
        continue
    }
    set box [$instance getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach net {VSS VDD} side {-1 1} {
        set x [expr {$centre + $side * $pair_half}]
        odb::dbSBox_create $supply_wire($net) $m7 [expr {$x - $strap_half}] [$box yMin] \
            [expr {$x + $strap_half}] [$box yMax] STRIPE
        foreach mpin [[[$instance getMaster] findMTerm $net] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M6"} {
                    set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
                    odb::dbSBox_create $supply_wire($net) $centre_via(M6) $x $y STRIPE
                    incr centre_vias
                }
            }
        }
        foreach y $m8_rows($net) {
            if {$y > [$box yMin] && $y < [$box yMax]} {
                odb::dbSBox_create $supply_wire($net) $centre_via(M8) $x $y STRIPE
                incr centre_vias
            }
        }
    }
}
puts "grid: an M7 pair on the centre line of each slice, $centre_vias vias"

# Give M8 and M9 their resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Swap every flop for its scan twin, with the enable on scan_en and the scan input open
source $root/flow/common/scan_swap.tcl
global_connect

# Check the grid
check_supplies -floorplanning

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
