# Slice abstract and timing view for the top
source [file join [file dirname [info script]] .. slice settings.tcl]
set views_dir [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$root/build/l2_top/slice_views"}]
set slice_database [expr {[info exists ::env(SLICE_DATABASE)] ? $::env(SLICE_DATABASE) : "$build_dir/place.odb"}]
file mkdir $views_dir

# Load the slice
foreach lib $liberty_files {
    read_liberty $lib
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
read_sdc $views_dir/l2_slice_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
write_abstract_lef -bloat_occupied_layers $views_dir/l2_slice.lef
write_timing_model -library_name l2_slice_slow $views_dir/l2_slice_slow.lib
