# Top layout picture
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $slvt_cell_lef
read_lef $slice_lef
read_def $::env(PICTURE_DEF)

# Hide the supply wires, which would cover the cells
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
