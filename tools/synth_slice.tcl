# Slice synthesis (gatesyn)

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Read LVT first, so it sets the units and the flops, then SLVT and RVT, and the SRAMs last.
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Bar DFFHQx4, which has no scan twin, the scan and clock gate cells that come later or by
# hand, latches and falling-edge flops, and the kit's weak xp cells, which crowd pin access.
# FAx1 is barred too, because its weak sum output drove long wires in the parity trees.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFL* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the text with its own polarity, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
read_rtl -top l2_slice {*}$sources
read_sdc -read_dir /opt/signoff constraints/l2_slice.func.sdc

# Keep the instantiated clock gates, including any whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg*]

# Count port budgets from the registers' clock, as at_mean_arrival does once the tree is built.
set_layout_estimate -figures {latency 0 latency_growth 0}

synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_estimate -path_count 2 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/l2_slice.v
