# Scan flop swap

# find the scan enable and the library
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swap_db [ord::get_db]
set swapped 0

# swap each plain flop that has a scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> size flavour]} {
    continue
  }
  if {![dict exists $scan_swap $size]} {
    continue
  }
  set scan_master [$swap_db findMaster [dict get $scan_swap $size]_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  # note the old connections
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # replace the flop under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
