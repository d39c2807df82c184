# Top static IR drop
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Load the final layout at TT
foreach lib [concat $slow_libs $slvt_slow_libs] {
    read_liberty [string map {_SS_ _TT_} $lib]
}
read_liberty $slice_views/l2_slice_typical.lib
read_db $build_dir/final/l2_top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement

# Give the top's cells a switching activity and each slice its own power
set_power_activity -global -activity $power_activity
set_power_activity -input -activity $power_activity
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power_mw * 1e-3}]
    }
}
report_power -digits 4

# Solve each rail from its bump feed points
set report [open $build_dir/6_ir.rpt w]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $build_dir/6_ir_sources_$net.csv \
            -voltage_file $build_dir/6_ir_$net.csv -enable_em
    }
    puts $text
    if {![regexp {Worstcase IR drop:\s+([0-9.e+-]+)\s*V} $text -> drop]} {
        error "ir: no worst-case drop in the report of $net"
    }
    puts $report [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V (top share %.1f%%)" \
        $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_volts}] $supply_volts $ir_share_pct]
}
close $report
