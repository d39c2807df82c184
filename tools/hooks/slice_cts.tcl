# Slice clock tree options of laypnr

# Bound the skew with -max_skew, because laypnr's tree builder otherwise spends skew on timing and
# the port registers must stay near the mean arrival.
lappend clock_tree_options -max_skew $clock_max_skew

# Bound the slew at the register clock pins, which the default aim left over the TT limit
lappend clock_tree_options -max_sink_slew $clock_sink_slew
