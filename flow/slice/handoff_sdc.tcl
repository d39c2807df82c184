# Slice constraints for hand-off

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
set_thread_count $threads

# Write one mode a session, since a second SDC would add to the first. HANDOFF_MODE names it.
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)

# read the final slice at SS and FF with its extracted wires
read_corners
read_db $::env(HANDOFF_DATABASE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode on the extracted wires, so that the port budgets count from the register that
# sign-off takes for the mean clock arrival, and write them with that register named.
set ::clock_tree_built 1
read_checked_sdc $root/constraints/l2_slice.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output

# Name the driving cell without the slow library that write_sdc adds, so that the file serves every
# corner.
set file [open $output]
set text [read $file]
close $file
set file [open $output w]
puts -nonewline $file [regsub -all { -library \S+} $text ""]
close $file
puts "handoff: $mode constraints of [file tail $::env(HANDOFF_DATABASE)] in [file tail $output]"
