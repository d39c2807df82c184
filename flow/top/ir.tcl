# Top static IR drop
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Load the final layout at TT from its DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $slvt_cell_lef
read_lef $slice_lef
foreach lib [concat $slow_libs $slvt_slow_libs] {
    read_liberty [string map {_SS_ _TT_} $lib]
}
read_liberty $slice_views/l2_slice_typical.lib
read_def $build_dir/final/l2_top.def
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Give every layer the kit's resistance per square: its per-micron value in the kit's RC settings
# times the layer's width. M8 and M9 have none there and take M7's, as the sign-off analysis does.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# Give the top's cells a switching activity and each slice its own power
set_power_activity -global -activity $power_activity
set_power_activity -input -activity $power_activity
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power_mw * 1e-3}]
    }
}
report_power -digits 4

# Solve each rail from its bump feed points and take the worst drop from the instances' voltages
set report [open $build_dir/6_ir.rpt w]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $build_dir/6_ir_sources_$net.csv \
        -voltage_file $build_dir/6_ir_$net.csv
    set drop -1.0
    set worst ""
    set lines [split [read [set file [open $build_dir/6_ir_$net.csv]]] "\n"]
    close $file
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 6} {
            continue
        }
        set here [expr {abs([lindex $fields 5] - $volts)}]
        if {$here > $drop} {
            set drop $here
            set worst [lindex $fields 0]
        }
    }
    if {$drop < 0} {
        error "ir: no instance voltage in $build_dir/6_ir_$net.csv"
    }
    puts $report [format "ir: %s worst drop %.2f mV at %s, %.2f%% of %.2f V (top share %.1f%%)" \
        $net [expr {$drop * 1e3}] $worst [expr {100.0 * $drop / $supply_volts}] $supply_volts $ir_share_pct]
}
close $report
