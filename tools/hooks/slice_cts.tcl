# Slice clock tree options of laypnr

# Bound the skew with -max_skew, because laypnr's tree builder otherwise spends skew on timing and
# the port registers must stay near the mean arrival.
lappend clock_tree_options -max_skew $clock_max_skew
