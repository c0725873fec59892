# Tree builder options of the router's own

# The slew aim holds the clock pins to the typical corner's 150 ps at sign-off,
# and the skew bound keeps the tree from spending skew on data paths.
lappend tree_options -max_slew $clock_sink_slew -max_skew $clock_max_skew
