# Settings of the pin order case

# floorplan
set slice_columns 4
set channel_width 10.0
set bump_pitch 40.0
set strip_height 85.0
set signal_layers M2-M7
set pin_layer M5
set south_pin_groups {
    {core0_req_*} {pclk presetn}
}

# placement
set place_density 0.45
