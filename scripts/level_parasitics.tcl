# Estimated parasitics of one level

source [file join [file dirname [info script]] .. flow slice settings.tcl]
set_thread_count 2
set database $::env(PARASITICS_DATABASE)

# read the database at SS
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_db $database
source $platform/setRC.tcl

# Write the netlist and the wires estimated from the placement, for the flat session.
write_verilog $::env(PARASITICS_NETLIST)
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
puts "parasitics: [file tail $database] estimated from the placement into [file tail $::env(PARASITICS_SPEF)]"
