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
# Mark the nets listed in HIGHLIGHT_NETS
set marked_nets {}
if {[info exists ::env(HIGHLIGHT_NETS)] && $::env(HIGHLIGHT_NETS) ne ""} {
    set list [open $::env(HIGHLIGHT_NETS)]
    set marked_nets [split [string trim [read $list]] \n]
    close $list
}

# Zoom to the cells listed in ZOOM_CELLS, with a margin in microns
set zoom {}
if {[info exists ::env(ZOOM_CELLS)] && $::env(ZOOM_CELLS) ne ""} {
    set block [ord::get_db_block]
    set margin [expr {round($::env(ZOOM_MARGIN) * [$block getDbUnitsPerMicron])}]
    set list [open $::env(ZOOM_CELLS)]
    foreach name [split [string trim [read $list]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no cell $name" }
        set box [$inst getBBox]
        if {![llength $zoom]} {
            set zoom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $zoom left bottom right top
            set zoom [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        }
    }
    close $list
    lassign $zoom left bottom right top
    set zoom [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
}

set view {
    foreach name $::marked { gui::highlight_inst $name 0 }
    foreach name $::marked_nets { gui::highlight_net $name 1 }
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::layers { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    if {[llength $::zoom]} {
        set block [ord::get_db_block]
        save_image -width $::env(IMAGE_WIDTH) -area [lmap value $::zoom { expr {double($value) / [$block getDbUnitsPerMicron]} }] $::env(IMAGE)
    } else {
        save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
    }
}
gui::show $view false
