# Strip congestion at global route
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Load the placement
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $slice_slow_lib
read_db $build_dir/2_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, accepting overflow so that it can be read
global_route -allow_congestion -congestion_report_file $build_dir/3_groute_congestion.rpt

# Time the routes at SS, layer by layer
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_paths_report $build_dir/3_groute_strip_paths.rpt
source [file join [file dirname [info script]] strip_paths.tcl]

# Count the signal wires on M4 and M6 that cross each gcell boundary of the strip
# Guides of one net, layer and row that touch or overlap are one wire, which crosses every
# boundary inside its span.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set strip_top [expr {round($strip_height * $units)}]
set strip_rows [lsearch -sorted -integer -bisect $grid_y $strip_top]
set steps [lrepeat [expr {[llength $grid_x] + 1}] 0]
foreach net [$block getNets] {
    set spans [dict create]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$layer ni $strip_cut_layers || [$box yMax] > $strip_top} {
            continue
        }
        set first [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
        set last [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
        set low_row [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
        set high_row [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
        for {set row $low_row} {$row <= $high_row} {incr row} {
            dict lappend spans "$layer $row" [list $first $last]
        }
    }
    dict for {key list} $spans {
        set start -1
        set end -2
        foreach span [lsort -integer -index 0 $list] {
            lassign $span first last
            if {$first > $end + 1} {
                if {$end > $start} {
                    lset steps $start [expr {[lindex $steps $start] + 1}]
                    lset steps $end [expr {[lindex $steps $end] - 1}]
                }
                set start $first
            }
            set end [expr {max($end, $last)}]
        }
        if {$end > $start} {
            lset steps $start [expr {[lindex $steps $start] + 1}]
            lset steps $end [expr {[lindex $steps $end] - 1}]
        }
    }
}
set crossings {}
set running 0
foreach step $steps {
    incr running $step
    lappend crossings $running
}

# Compare with the tracks of each cut, and with what the supply vias leave of them
set layers [lmap name $strip_cut_layers {$tech findLayer $name}]
set report [open $build_dir/3_groute_strip_cuts.rpt w]
puts $report [format "%10s %8s %8s %8s %8s %8s" X_um Wires Tracks Percent Free Percent]
set worst_share 0.0
set worst_free_share 0.0
for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
    set tracks 0
    set free 0
    foreach layer $layers {
        for {set row 0} {$row < $strip_rows} {incr row} {
            set capacity [$grid getCapacity $layer $column $row]
            set tracks [expr {$tracks + $capacity}]
            set free [expr {$free + $capacity - [$grid getUsage $layer $column $row]}]
        }
    }
    set wires [lindex $crossings $column]
    set free [expr {$free + $wires}]
    set x [expr {double([lindex $grid_x [expr {$column + 1}]]) / $units}]
    set share [expr {100.0 * $wires / $tracks}]
    set free_share [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}]
    puts $report [format "%10.1f %8d %8.0f %8.1f %8.0f %8.1f" $x $wires $tracks $share $free $free_share]
    if {$share > $worst_share} {
        set worst_share $share
        set worst [list $x $wires $tracks]
    }
    if {$free_share > $worst_free_share} {
        set worst_free_share $free_share
        set worst_free [list $x $wires $free]
    }
}
close $report
lassign $worst x wires tracks
puts [format "Strip cut: worst %.1f%% of the %s tracks (%d wires of %.0f) at x = %.1f um, limit %.0f%%" \
    $worst_share $strip_cut_layers $wires $tracks $x $strip_cut_limit]
lassign $worst_free x wires free
puts [format "Strip cut: worst %.1f%% of the tracks that supply vias leave (%d wires of %.0f) at x = %.1f um" \
    $worst_free_share $wires $free $x]
