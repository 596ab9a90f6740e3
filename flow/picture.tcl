# Layout picture

source flow/views.tcl
foreach lef $lefs { read_lef $lef }
read_def $::env(DEF)

# Show the cells, the memories and the top straps, or the layers asked for
set layers {TopMetal1 TopMetal2}
if {[info exists ::env(LAYERS)] && $::env(LAYERS) ne ""} { set layers $::env(LAYERS) }
# Mark the cells listed in HIGHLIGHT, one name a line
set marked {}
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
    set list [open $::env(HIGHLIGHT)]
    set marked [split [string trim [read $list]] \n]
    close $list
}
set view {
    foreach name $::marked { gui::highlight_inst $name 0 }
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::layers { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show $view false
