# laypnr options for clock_tree_synthesis

# Bound the skew, which the tree builder would otherwise spend on timing
lappend cts_args -max_skew $cts(build_skew) -max_slew [expr {0.9 * $cts(max_slew)}]

# Even out the built tree, leaf by leaf, against the skew limit, each round judged by the data
# paths' worst slack and kept only where it gains
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}
