# Slice buffering options of laypnr

# Buffer scan_en with -case_ports, because laypnr's repair_design otherwise leaves every load on
# a port that case analysis holds constant (RSZ-9702).
lappend repair_design_options -case_ports
