# Slice timing repair settings of laypnr

# Let repair_timing close the ends that it can reach although a few others miss by far, since
# laypnr's repair otherwise goes by the worst end alone (RSZ-9945).
set_opt_config -close_reachable 1
