# Flat timing of the top with its slices

source [file join [file dirname [info script]] .. flow slice settings.tcl]
set_thread_count 2
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

# Link both netlists from Liberty alone, so that each slice is its own netlist and not its view.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier l2_top
set slices {}
foreach cell [get_cells -filter "ref_name == l2_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
puts "flat: $corner, [llength $slices] slices, [llength [get_cells -hier *]] cells"

# Read the top's constraints with propagated clocks behind a built tree, and ideal ones before it.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SRAMs have a typical view only, so their delays get the 10% derate that the slice's own
# constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells $macro_masters]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells $macro_masters]
foreach extra [split [string trim $::env(FLAT_EXTRA_SDC)]] {
  puts "flat: adding $extra"
  source $extra
}

# parasitics of every slice and of the top
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Count the port budgets from the top register nearest the mean clock arrival of the top's own
# registers, the point that the top's sign-off takes, and read the constraints and wires again.
if {$propagated} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[llength [split $name /]] > 2} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    error "flat: no top register on clk"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set ::top_reference_pin [lindex [lindex [lsort -real -index 1 [lmap item $arrivals \
    {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0] 0]
  puts [format "flat: port budgets count from %s, nearest the mean %.1f ps of %d top registers" \
    $::top_reference_pin $mean [llength $arrivals]]
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $macro_masters]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells $macro_masters]
  foreach extra [split [string trim $::env(FLAT_EXTRA_SDC)]] {
    source $extra
  }
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}
report_parasitic_annotation -report_unannotated > $report_dir/unannotated.rpt
puts "flat: parasitics [file tail $::env(FLAT_SLICE_SPEF)] in each slice, [file tail $::env(FLAT_TOP_SPEF)] at the top, clocks $::env(FLAT_CLOCKS)"

# whole design
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 > $report_dir/hold.rpt
foreach check {setup hold} delay {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  puts [format "flat: worst %s %.1f ps, total %.1f ps" $check $worst $total]
}

# Clock arrival at the register that owns a data pin, late and rising, from the same derates
proc clock_arrival {data_pin} {
  set instance [get_cells -of_objects $data_pin]
  set clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return {}
  }
  return [get_property $clock_pin arrival_max_rise]
}

# Find the worst path to each endpoint through each slice's pins, which are the paths that cross the
# boundary. Skew counts only paths between two registers on one clock, as the capture register's clock
# arrival less the launch register's.
set table [open $report_dir/boundary.tsv w]
puts $table "slice\tcheck\tpaths\tworst_slack_ps\tworst_from\tworst_to\tregister_pairs\tlargest_skew_ps\tskew_from\tskew_to\tin_skew_range_ps\tout_skew_range_ps"
foreach slice $slices {
  set pins [get_pins $slice/*]
  foreach check {setup hold} delay {max min} {
    report_checks -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock \
      -digits 1 > $report_dir/boundary_${check}_$slice.rpt
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set skew {}
    set range_in {}
    set range_out {}
    set pairs 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $from $to]
      }
      if {![$end is_check] || [get_property [get_property $end startpoint] is_port]} {
        continue
      }
      if {[$end source_clk] ne [$end target_clk]} {
        continue
      }

      # A clock gate sits upstream in the tree, so its early clock is no register skew.
      set capture_cell [get_cells -of_objects [get_property $end endpoint]]
      if {[string match ICG* [get_property $capture_cell ref_name]]} {
        continue
      }
      # Ideal clocks carry only their set latencies, which the path end gives. The clock pins'
      # arrivals would follow the untreed nets.
      if {$propagated} {
        set launch [clock_arrival [get_property $end startpoint]]
        set capture [clock_arrival [get_property $end endpoint]]
      } else {
        set launch [sta::time_sta_ui [$end source_clk_latency]]
        set capture [sta::time_sta_ui [$end target_clk_delay]]
      }
      if {$launch eq {} || $capture eq {}} {
        continue
      }
      incr pairs
      set difference [expr {$capture - $launch}]
      if {$skew eq {} || abs($difference) > abs([lindex $skew 0])} {
        set skew [list $difference $from $to]
      }
      # Keep the range of skews into the slice and out of it apart: a later slice clock raises the
      # first and lowers the second.
      if {[string match $slice/* $to]} {
        set range_in [expr {$range_in eq {} ? [list $difference $difference] :
          [list [expr {min([lindex $range_in 0], $difference)}] [expr {max([lindex $range_in 1], $difference)}]]}]
      } else {
        set range_out [expr {$range_out eq {} ? [list $difference $difference] :
          [list [expr {min([lindex $range_out 0], $difference)}] [expr {max([lindex $range_out 1], $difference)}]]}]
      }
    }
    if {$worst eq {}} {
      set worst {{} {} {}}
    } else {
      lset worst 0 [format %.1f [lindex $worst 0]]
    }
    if {$skew eq {}} {
      set skew {{} {} {}}
    } else {
      lset skew 0 [format %.1f [lindex $skew 0]]
    }
    set range_in [join [lmap value $range_in {format %.1f $value}] ..]
    set range_out [join [lmap value $range_out {format %.1f $value}] ..]
    puts $table [join [list $slice $check [llength $ends] {*}$worst $pairs {*}$skew $range_in $range_out] "\t"]
    puts "flat: $slice $check, [llength $ends] paths, worst slack [lindex $worst 0] ps, $pairs register pairs,\
      largest skew [lindex $skew 0] ps"
  }
}
close $table
