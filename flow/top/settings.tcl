# Top layout settings

# design and folders
set design l2_top
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$root/build/l2_top"}]
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build_dir/synth/l2_top.v"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$build_dir/slice_views"}]
set slice_lef $slice_views/l2_slice.lef
set slice_slow_lib $slice_views/l2_slice_slow.lib
set slice_fast_lib $slice_views/l2_slice_fast.lib
set slice_gds [expr {[info exists ::env(SLICE_GDS)] ? $::env(SLICE_GDS) : "$root/build/l2_slice/final/l2_slice.gds"}]
set shift_sdc $root/constraints/l2_top.shift.sdc
set func_sdc $root/constraints/l2_top.func.sdc
set thread_count 4

# Source the router's own steps for a point of a stage, where the make include names a folder of them
set hooks_dir [expr {[info exists ::env(TOP_HOOKS)] ? $::env(TOP_HOOKS) : ""}]
proc run_hook {name} {
    set file [file join $::hooks_dir top_$name.tcl]
    if {$::hooks_dir ne "" && [file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set slow_libs [list $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]]
}
set slvt_cell_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_slow_libs [string map {_LVT_ _SLVT_} $slow_libs]
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set slvt_fast_libs [string map {_SS_ _FF_} $slvt_slow_libs]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* ICG* DHL* DLL*}

# floorplan
set slice_master l2_slice
set slice_columns 4
set channel_width 10.0
set strip_height 110.0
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
# The cluster's bumps stand 40 um apart for each rail. Slice columns stand a whole number of bump
# pitches apart, so that a VDD bump column runs over every slice's centre line, and an M7 pair of
# VDD and VSS straps runs along that line. The drop analysis feeds the current of each slice
# supply stripe in at the stripe's centre, on that line.
set bump_pitch 40.0
set m7_strap_width 0.544
# Elsewhere M7 straps stand 10 um apart, alternating. At 5 um the north slices' wires across the
# south ones left 12,700 M7 shorts after six rounds of detailed routing.
set m7_strap_pitch 20.0
set m7_centre_spacing 0.072
# M8 and M9 carry supply only. Their straps stand at the 2 um width limit of M8 and of the deck's
# M9 rule, and M9's pitch divides the bump pitch.
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m8_strap_offset 2.5
set m9_strap_width 1.5
set m9_strap_pitch 5.0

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

# clock tree
# Clock wires are estimated as M5, where the tree is routed, instead of the kit's 51 ohm/um.
set clock_wire_layer M5
set slice_clock_root_buffer BUFx24_ASAP7_75t_L
set slice_clock_buffer BUFx16f_ASAP7_75t_L
set buffer_delay 22.0
set hold_margin 8

# Hold slack aimed for on extracted routes. With 8 ps the router read +8.0 ps at FF and sign-off
# -3.4 ps (u_memory.pin_fill to u_memory.u_fill).
set routed_hold_margin 15

# Setup slack aimed for on extracted routes. The router's extraction reads long nets over the slices
# up to 10 ps faster than sign-off's: on t5, u_column1.u_evict.skid_data[138] from u_slice1 read
# +5.8 ps in the flow and -3.8 ps at sign-off.
set routed_setup_margin 15

# Hold cells on paths with less setup slack than this are removed again after the repair on
# extracted routes, one at a time, where the hold slack through each stays above the floor. The
# global-route stage put two of them (100 ps at SS) on the path from u_slice4/err_valid to
# u_error_log.log_overflow, whose hold slack at FF was 99.8 ps at sign-off of t5.
# The census of t9's hold cells found 17,354 of 27,123 that kept more than 15 ps of hold slack at FF
# without their own delay, so every hold cell is now a candidate, not only those on late paths.
set recover_setup_slack 1000
set recover_hold_floor 25

# Free the kit's delay cells for hold repair alone, which the general bar on *xp* cells excludes.
# Scan hops between registers of different clock gates need about 50 ps each at FF. Freed for every
# repair, they became 918 slew and length buffers, and two of them put 160 ps on the path from
# u_slice7/rsp_valid to u_column3, 30 ps short at SS in sign-off.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# IR drop
# Each slice draws the power of its own whole sign-off run (126.9 mW at TT in the seventh round),
# which the top's sign-off analysis takes too.
set power_activity 0.1
set slice_power_mw 126.9
set supply_volts 0.7
set ir_share_pct 2.0

# global route
set strip_cut_layers {M4 M6}
set strip_cut_limit 65

# detailed route and fill
set route_end_iteration 10
set route_more_iterations 3
set route_more_calls 2
set route_time_limit 1800
# Fill with decaps where they fit, so that the strip and channels take a few hundred thousand cells
# rather than about two million one-site fillers, which every timing session must read
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
