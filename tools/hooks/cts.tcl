# laypnr options for clock_tree_synthesis

# Bound the skew, which the tree builder would otherwise spend on timing
lappend cts_args -max_skew $cts(build_skew) -max_slew [expr {0.9 * $cts(max_slew)}]
