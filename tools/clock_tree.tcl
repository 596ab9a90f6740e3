# Clock tree options of the router

# Build the register tree without looking at the data paths
# By default the router's tree builder spends skew on setup paths, which the
# register skew goal counts in full.
set router_clock_tree_options {-no_timing}
