# Top layout settings

# design and folders
set design l2_top
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$root/build/l2_top"}]
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build_dir/synth/l2_top.v"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$build_dir/slice_views"}]
set slice_lef $slice_views/l2_slice.lef
set slice_slow_lib $slice_views/l2_slice_slow.lib
set func_sdc $root/constraints/l2_top.func.sdc
set thread_count 4

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set slow_libs [list $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]]
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* ICG* DHL* DLL*}

# floorplan
set slice_master l2_slice
set slice_columns 4
set channel_width 10.0
set strip_height 85.0
set edge_margin 5.5
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set pin_depth 1.0

# South edge, west to east, in the order of the cluster interconnect
set south_pin_groups {
    {core0_req_*} {core0_rsp_*} {core1_req_*} {core1_rsp_*}
    {core2_req_*} {core2_rsp_*} {core3_req_*} {core3_rsp_*}
    {mem_miss_*} {mem_fill_*} {mem_evict_*} {apb_*} {pclk presetn}
}
set north_clock_pins {clk rst_n scan_en}

# taps and keep-outs
set tap_distance 25.0
set macro_row_halo 1.08
set narrow_row_width 8.0

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set m8_strap_width 1.6
set m8_strap_pitch 20.0
set m8_strap_offset 5.0
set m9_strap_width 1.6
set m9_strap_pitch 40.0
set m9_strap_offset 10.0

# Space the supply via cuts up to M7 78 nm apart and those of V8 114 nm apart. The default arrays
# leave 34 nm between V6 cuts, under the deck's 45 nm, and their V8 arrays fail the GDS check.
set supply_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# The kit gives M8 and M9 no resistance, which stops the grid's drop analysis
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_max_chain 380
set scan_band_width 5.0
set scan_end_exclude {*u_*sync*first*}

# placement
set place_density 0.45
set timing_paths 40

# global route
set strip_cut_layers {M4 M6}
set strip_cut_limit 65
