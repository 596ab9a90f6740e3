# Routing commands of the router for a metal-only change

# Hold nets to a range of layers in the detailed route
proc hold_nets_to_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Route without cures for antennas
set antenna_repair_off {-skip_antennas}
