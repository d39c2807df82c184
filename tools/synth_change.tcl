# Synthesis (gatesyn) of a late change's own logic, which the patch stage splices into the routed
# slice: the slice's cells and barred cells, the change's module alone.
# Arguments: output folder, top module, its constraints, sources.

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 1

foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFL* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top $top {*}$sources
read_sdc $sdc
synthesize -effort high

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist -flat $out_dir/change.v
