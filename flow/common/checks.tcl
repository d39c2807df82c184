# Stage checks

# Read an SDC file and stop if any of its lines matches nothing.
proc read_checked_sdc {file} {
  with_output_to_variable messages {read_sdc $file}
  puts -nonewline $messages
  set misses [regexp -all -line {not found|does nothing} $messages]
  if {$misses > 0} {
    error "constraints: $misses lines of [file tail $file] match nothing"
  }
}

# Stop on an unconstrained endpoint, a missing port delay or an unclocked register.
proc check_constrained {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup found gaps, see $report"
  }
  puts "constraints: every endpoint is timed"
}

# Stop if a supply net has a shape or pin that the grid does not reach.
proc check_supplies {args} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Report standard-cell area, taps left out, over the area of the rows.
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "%s: %d cells, %.1f um2 over %.1f um2 of rows, utilization %.1f%%" $stage $cells $area $rows [expr {100.0 * $area / $rows}]]
}
