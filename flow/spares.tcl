# Spare-cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Measure a cluster
set spare_width 0
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    dict set spare_masters $kind $master
    incr spare_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Keep the clusters off the read-data capture rows
# The capture cells take the rows just beyond each memory's keep-out, so a
# cluster must stand a row further off.
set spare_keepout {}
foreach inst [all_macros] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin_x [$halo xMin]
    set margin_y [expr {[$halo yMin] + ($read_capture_rows + 1) * $row_height}]
    lappend spare_keepout [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}

# Find the free place nearest a grid node
# A place is a stretch of one row as long as the cluster, on the row's sites,
# clear of the capture rows and of every cluster placed so far. Rows are
# already cut around the memories and their keep-outs.
proc spare_place {node_x node_y} {
    global block spare_width spare_pitch_x spare_pitch_y taken row_height spare_keepout
    set reach_x [dbu [expr {$spare_pitch_x / 2}]]
    set reach_y [dbu [expr {$spare_pitch_y / 2}]]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set center_y [expr {$y + $row_height / 2}]
        if {abs($center_y - $node_y) > $reach_y} continue
        set step [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set low $origin
        set high [expr {[$box xMax] - $spare_width}]
        if {$high < $low} continue
        set x [expr {$node_x - $spare_width / 2}]
        set x [expr {min(max($x, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $step) * $step}]
        if {abs($x + $spare_width / 2 - $node_x) > $reach_x} continue
        set clear 1
        foreach keepout $spare_keepout {
            lassign $keepout left bottom right top
            if {$x < $right && $left < $x + $spare_width && $y < $top && $bottom < $y + $row_height} { set clear 0 }
        }
        foreach other $taken {
            lassign $other other_x other_y
            if {$other_y == $y && $x < $other_x + $spare_width && $other_x < $x + $spare_width} { set clear 0 }
        }
        if {!$clear} continue
        set distance [expr {abs($x + $spare_width / 2 - $node_x) + abs($center_y - $node_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y [$row getOrient]]
        }
    }
    return $best
}

# Place the clusters on the grid
set taken {}
set clusters 0
set spare_instances {}
set pitch_x [dbu $spare_pitch_x]
set pitch_y [dbu $spare_pitch_y]
set core_clock [[$block findBTerm core_clk] getNet]
set column 0
for {set node_x [expr {[$core xMin] + $pitch_x / 2}]} {$node_x < [$core xMax]} {incr node_x $pitch_x} {
    set row_index 0
    for {set node_y [expr {[$core yMin] + $pitch_y / 2}]} {$node_y < [$core yMax]} {incr node_y $pitch_y} {
        set place [spare_place $node_x $node_y]
        set prefix [format "spare_c%02d_r%02d" $column $row_index]
        incr row_index
        if {![llength $place]} {
            puts "spares: $prefix has no free place within half a pitch, left out"
            continue
        }
        lassign $place distance x y orient
        lappend taken [list $x $y]

        # Make the cells along the row
        set cells [dict create]
        foreach {kind master_name} $spare_cells {
            set master [dict get $spare_masters $kind]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set cells $kind $inst
            lappend spare_instances $inst
            incr x [$master getWidth]
        }

        # Tie the inputs and clock the flop
        dict for {tie loads} $spare_ties {
            set net [odb::dbNet_create $block ${prefix}_${tie}_low]
            [[dict get $cells $tie] findITerm L_LO] connect $net
            foreach load $loads {
                lassign [split $load /] kind pin
                [[dict get $cells $kind] findITerm $pin] connect $net
            }
            $net setDoNotTouch 1
        }
        if {[dict exists $cells gate]} {
            set gated_clock [odb::dbNet_create $block ${prefix}_clock]
            $gated_clock setSigType CLOCK
            [[dict get $cells gate] findITerm CLK] connect $core_clock
            [[dict get $cells gate] findITerm GCLK] connect $gated_clock
            [[dict get $cells flop] findITerm CLK] connect $gated_clock
        } else {
            [[dict get $cells flop] findITerm CLK] connect $core_clock
        }

        # Keep every cell but the flop and its gate as it is
        # The tree builder must be free to take them into the tree.
        dict for {kind inst} $cells {
            if {$kind ni {flop gate}} { $inst setDoNotTouch 1 }
        }
        incr clusters
        set start [lindex [[dict get $cells inv0] getLocation] 0]
        puts [format "spares: %s at %.2f %.2f um, %.1f um from its node" $prefix [um $start] [um $y] [um $distance]]
    }
    incr column
}
puts "spares: $clusters clusters, [llength $spare_instances] cells"
