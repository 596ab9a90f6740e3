# Release 1.5 settings

# Every cut layer's resistance from the technology LEF, as sign-off takes it
set all_cut_layers 1

# Clock tree without skew on purpose
# The router's own option for it stands with the tools. Every level above
# the registers takes the tree's double-spacing rule, so that coupling moves
# the routed arrivals less.
source tools/clock_tree.tcl
set clock_tree_options [list {*}$router_clock_tree_options -apply_ndr full]

# Clock wire values of the tree stage
# The tree builder prices clock wires by the layers they will take, with
# the platform's layer values, which put Metal2 at twice and Metal5 at 1.6
# times what the flow's extraction gave release 1.4's clock nets. These are
# least-squares fits to those nets in both revisions, in kOhm and pF per
# micron. That extraction took Via2 to TopVia2 as nearly free, so each value
# also carries the Via1 cuts of a micron of clock wire; fits with every cut
# at its own resistance gave no better prediction (run record, Release 1.5).
set clock_layer_rc {
    Metal2 1.19e-3 1.19e-4
    Metal3 1.11e-3 1.23e-4
    Metal4 0.74e-3 1.07e-4
    Metal5 0.43e-3 1.18e-4
}

# Run a script with the fitted clock wire values, then restore the platform's
proc with_clock_wires {script} {
    foreach {layer resistance capacitance} $::clock_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set code [catch {uplevel 1 $script} result options]
    source $::rc_file
    return -options $options $result
}
