# Routed repair commands of the router

# Balance the register clock pins on the extracted wires
proc balance_routed_clock_tree {skew_limit route_args extract_args} {
    repair_clock_tree -max_skew $skew_limit -judge_by skew -no_timing -rounds 4 -more_rounds \
        -route_args $route_args -extract_args $extract_args
}

# Repair setup and hold on the extracted wires
proc repair_routed_paths {setup_margin hold_margin route_args extract_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_args -extract_args $extract_args
}

# Balance the register clock pins on the wires' estimate, before detailed routing
proc balance_clock_tree_estimate {skew_limit} {
    repair_clock_tree -max_skew $skew_limit -judge_by skew -no_timing -rounds 4 -more_rounds
}
