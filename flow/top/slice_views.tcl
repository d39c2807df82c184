# Slice views from an unfinished slice
source [file join [file dirname [info script]] .. slice settings.tcl]
set views_dir $::env(SLICE_VIEWS)
set slice_database $::env(SLICE_DATABASE)
set corner $::env(SLICE_CORNER)
file mkdir $views_dir

# Pick the corner's cell libraries
set corner_suffix [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ $corner_suffix] $lib]
}
read_db $slice_database

# Time the view without port drivers
# The driving cell would be counted into every arc of the view and again at the top.
set source [open $sdc_file]
set view_sdc [open $views_dir/l2_slice_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc

# Propagate the slice's own tree once it has one
# A placed slice has its clock port wired straight to every register.
set has_tree [expr {[llength [get_pins -quiet -of_objects [get_nets clk]]] < 16}]
if {$has_tree} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
read_sdc $views_dir/l2_slice_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/l2_slice.lef
}
write_timing_model -library_name l2_slice_$corner $views_dir/l2_slice_$corner.lib
puts "slice view $corner from [file tail $slice_database], tree [expr {$has_tree ? "propagated" : "ideal"}]"
