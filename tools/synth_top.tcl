# Top synthesis (gatesyn)

set out_dir [lindex $argv 0]
set slice_lib [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Read LVT at SS, then the slice's view, which stands for every u_slice instance
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]]
}
read_liberty $slice_lib

# Bar DFFHQx4, which has no scan twin, scan flops and clock gates, which come later or by hand,
# latches, falling-edge flops and the weak xp cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the text with its own polarity, so the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
read_rtl -top l2_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/l2_top.func.sdc

# Keep the instantiated clock gates, including any whose enable is constant
set_dont_touch [get_cells -quiet -hierarchical *u_icg*]

# Count port budgets from the registers' clock, as at_mean_arrival does once the tree is built
set_layout_estimate -figures {latency 0 latency_growth 0}

synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_estimate -path_count 2 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/l2_top.v
