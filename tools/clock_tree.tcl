# Clock tree options of the router

# Build the register tree without looking at the data paths
# By default the router's tree builder spends skew on setup paths, which the
# register skew goal counts in full.
set router_clock_tree_options {-no_timing}

# Bound the skew of a tree that the builder makes
proc clock_tree_skew_bound {skew} {
    list -max_skew $skew
}
