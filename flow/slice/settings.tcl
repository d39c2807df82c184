# Slice layout settings

# design and folders
set design l2_slice
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "$root/build/l2_slice"}]
set netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$build_dir/synth/l2_slice.v"}]
set sdc_file $root/constraints/l2_slice.func.sdc
set threads 4

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x28}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}

# Give the cell and macro libraries of one corner (SS, FF or TT). The kit's FF corner also holds a
# later release of the RVT SIMPLE cells, which is left out so that every corner reads the same
# cells. The SRAMs have one typical view, which every corner reads.
proc corner_libraries {corner} {
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}
set liberty_files [corner_libraries SS]
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFL* DFFASRHQN* ICG* DHL* DLL*}

# Source a file of the router's own commands from the tool folder, where it has one.
proc source_hook {name} {
  if {[info exists ::env(SLICE_HOOKS)] && [file exists $::env(SLICE_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(SLICE_HOOKS)/$name.tcl]
  }
}

# Read SS as the corner slow and FF as the corner fast, for the stages that repair both.
proc read_corners {} {
  define_corners slow fast
  foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
  }
}

# floorplan
set utilization 0.50
set channel 10.0
set centre_gap 2.0
set die_margin 1.08
set macro_gap 1.0
set pin_layer M5
set pin_pitch 0.144
set pin_depth 0.192
set row_halo {1.08 0.54}
set channel_density 50
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_layer M2
set max_layer M6

# power grid
set rail_width 0.018
# M5 straps every 2.7 um, twice as dense as M6. With 5.4 um the tag macros dropped 10.2 mV, most of
# it in the two V5 cuts of each strap crossing above them, against the 7 mV (1%) share.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Space the V5 cuts 78 nm apart across M5, which keeps them clear of the deck's cut spacing.
# Along M6 the kit's via rule allows no less than 322 nm.
set via_m5_m6_pitch {0.078 0.322}

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_limit 380

# Keep the first stage of a synchroniser off the end of a chain.
set chain_end_exclude {*u_sync*first*}

# Ask the placer for less density than the cells need, so that it raises the target only to the
# least that the rows and the channel blockages allow.
set place_density 0.60

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30

# Aim the register clock pins at 75 ps of slew at SS, where the tree is built. With the default aim,
# one leaf buffer of the repair queue left 76 ps at SS and 62.6 ps at TT on the routed slice,
# against the 60 ps that the clock slew limit allows at TT.
set clock_sink_slew 75

# SRAM clocks: their own buffers, and the lead that they get on the mean register arrival
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_driver BUFx12f_ASAP7_75t_L
set macro_clock_lead 15

# timing repair after the tree
set setup_margin 15
set hold_margin 10

# Keep a fifth of each slew and load limit in hand at global route, because the extracted wires
# took up to 20 scan_en pins 10% over the 320 ps limit with a tenth in hand.
set slew_margin 20
set cap_margin 20

# routing
set clock_min_layer M4
set route_adjustment 0.25
set route_end_iteration 64

# Fill with each flavour's own fillers and decaps, because a gap takes the implant of its row's cells.
set filler_cells {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
