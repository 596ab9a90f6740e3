# Shared tie cells

set block [ord::get_db_block]
set tie_masters {sg13g2_tielo sg13g2_tiehi}

# Find the place of a load pin
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Collect the loads of every tie that is free to change
# The spares keep their own ties.
set ties_before 0
set removed_ties [dict create]
set capture_ties [dict create]
foreach inst $capture_cells { dict set capture_ties $inst 1 }
set loads [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $tie_masters || [$inst isDoNotTouch]} continue
    incr ties_before
    set output [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set on_memory [[[$iterm getInst] getMaster] isBlock]
        dict lappend loads [list $master_name $on_memory] [list $iterm $inst [pin_place $iterm]]
    }
}

# Group nearby loads under one tie of each group
set reach [dbu [expr {$tie_bound - 8.0}]]
set ties_after 0
set removed 0
dict for {kind entries} $loads {
    lassign $kind master_name on_memory
    set radius [dbu [expr {$on_memory ? $tie_radius_memory : $tie_radius}]]
    set bins [dict create]
    set places {}
    set index 0
    foreach entry $entries {
        lassign [lindex $entry 2] x y
        dict lappend bins "[expr {$x / $radius}] [expr {$y / $radius}]" $index
        lappend places [list $index $x $y]
        incr index
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $places]]
    set done [dict create]
    foreach item $order {
        lassign $item seed seed_x seed_y
        if {[dict exists $done $seed]} continue
        set bin_x [expr {$seed_x / $radius}]
        set bin_y [expr {$seed_y / $radius}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
                if {![dict exists $bins $key]} continue
                foreach other [dict get $bins $key] {
                    if {[dict exists $done $other]} continue
                    lassign [lindex $entries $other 2] x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $radius} { lappend near [list $distance $other] }
                }
            }
        }
        # Take the nearest loads, and on a memory no two pins side by side
        # The router joins neighbouring memory pins of one net with Metal2 just
        # inside the memory's edge, which left notches against the pin shapes
        # at the upper CIR banks (rule M2.b).
        set gap [expr {$on_memory ? [dbu $tie_memory_gap] : 0}]
        set group {}
        foreach pair [lsort -integer -index 0 $near] {
            if {[llength $group] >= $tie_fanout} break
            set member [lindex $pair 1]
            lassign [lindex $entries $member 2] x y
            set clear 1
            foreach other $group {
                lassign [lindex $entries $other 2] other_x other_y
                if {abs($x - $other_x) + abs($y - $other_y) < $gap} { set clear 0; break }
            }
            if {$clear} { lappend group $member }
        }

        # Keep the tie of the load nearest the group's median
        # A tie among the read-data capture cells keeps its place in their
        # rows, where the capture step put it, and the group centres on it.
        set xs [lmap member $group { lindex $entries $member 2 0 }]
        set ys [lmap member $group { lindex $entries $member 2 1 }]
        set middle_x [median $xs]
        set middle_y [median $ys]
        set keeper_member [lindex [lsort -integer -index 0 [lmap member $group {
            lassign [lindex $entries $member 2] x y
            list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $member
        }]] 0 1]
        lassign [lindex $entries $keeper_member] keeper_iterm keeper
        set keeper_net [$keeper_iterm getNet]

        # Leave a group whose tie already keeps an earlier one
        # A tie with loads far apart can come up as the keeper twice, and
        # its net is then held and full.
        if {[$keeper_net isDoNotTouch]} {
            foreach member $group { dict set done $member 1 }
            continue
        }
        set held [dict exists $capture_ties $keeper]
        if {$held} {
            set output [expr {[[$keeper getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
            lassign [pin_place [$keeper findITerm $output]] middle_x middle_y
        }

        # Leave loads beyond the reach of the tie to a later group
        # The reach keeps a few um of the bound for legalization.
        set group [lmap member $group {
            lassign [lindex $entries $member 2] x y
            if {$member != $keeper_member && abs($x - $middle_x) + abs($y - $middle_y) > $reach} continue
            set member
        }]
        foreach member $group { dict set done $member 1 }
        foreach member $group {
            if {$member == $keeper_member} continue
            lassign [lindex $entries $member] iterm tie
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $keeper_net
            if {[llength [$old_net getITerms]] == 1} {
                dict set removed_ties $tie 1
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr removed
            }
        }

        # Keep the shared tie whole
        # Later repairs would otherwise give each load its own tie again.
        $keeper setDoNotTouch 1
        $keeper_net setDoNotTouch 1

        # Move the tie to the median of its loads
        if {!$held} {
            set box [$keeper getBBox]
            $keeper setLocation [expr {$middle_x - [$box getDX] / 2}] [expr {$middle_y - [$box getDY] / 2}]
        }
        incr ties_after
    }
}
puts "ties: $ties_before ties before sharing, $ties_after after, $removed removed"

# Drop the removed ties from the capture cells that move with the flops
set capture_cells [lmap inst $capture_cells {
    if {[dict exists $removed_ties $inst]} continue
    set inst
}]

# Give a load left far from its tie a tie of its own
# A tie whose loads lay far apart can keep a far load when its net is held by
# an earlier group. From release 2.0 such a load gets a new tie beside it.
if {$release eq "2.0"} {
    set split 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $tie_masters} continue
        set output [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lassign [pin_place $output] tie_x tie_y
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [pin_place $iterm] x y
            if {abs($x - $tie_x) + abs($y - $tie_y) <= $reach} continue
            set name [$inst getName]_split$split
            set tie [odb::dbInst_create $block [$inst getMaster] $name]
            set tie_net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $held
            $iterm connect $tie_net
            set box [$tie getBBox]
            $tie setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $tie_net setDoNotTouch 1
            incr split
        }
    }
    puts "ties: $split far loads given a tie of their own"
}
