# Slice layout picture

source [file join [file dirname [info script]] settings.tcl]

# read the layout
set stage [expr {[info exists ::env(SLICE_STAGE)] ? $::env(SLICE_STAGE) : "place"}]
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage.def

# draw cells, macros and pins without the grid and the taps
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  $build_dir/$stage.png
