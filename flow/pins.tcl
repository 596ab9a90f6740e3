# Pin placement

source flow/settings.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]

# Pin ranges by edge, in microns of revision A
# Each group lists its ports in order along the edge, west to east or south to
# north. West and east ranges are counted from the revision A south edge, and
# north and south ranges from the west edge.
set edges {
    west {
        layer Metal3 from 300 to 680
        ports {adc_data[0:31] adc_valid core_clk core_rst_n adc_sym adc_data[32:63]}
    }
    east {
        layer Metal3 from 200 to 700
        ports {cor_tap_data cor_tap_valid cor_tap_last cor_tap_ready cor_sfd cor_acq cor_hunt
               cor_smp_sym cor_smp_valid cor_smp_data}
    }
    north {
        layer Metal4 from 2300 to 2620
        ports {fab_clk fab_rst_n ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
               ahb_hready ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp irq}
    }
    south {
        layer Metal4 from 2300 to 2620
        ports {scan_en scan_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
               scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
               scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
    }
}

# No west or east pin may lie this close to the revision A south edge.
set south_clearance 105.0

# Revision B keeps the north edge, so its y values drop by the cut.
set north_shift [expr {$reference_height - $die_height}]

# Expand a group entry into port names
# A bare bus name takes every bit in index order, and name[a:b] a range of bits.
proc expand {entry} {
    set block [ord::get_db_block]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
        set names {}
        for {set i $first} {$i <= $last} {incr i} { lappend names "$base\[$i\]" }
    } elseif {[$block findBTerm $entry] ne "NULL"} {
        set names [list $entry]
    } else {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${entry}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
                lappend bits [list $index [$bterm getName]]
            }
        }
        set names [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} { error "pins: no port $name" }
    }
    if {![llength $names]} { error "pins: no port matches $entry" }
    return $names
}

# Place every group at even spacing, each pin on a track
set placed {}
foreach {edge spec} $edges {
    set names {}
    foreach entry [dict get $spec ports] { lappend names {*}[expand $entry] }
    set layer [dict get $spec layer]
    set low [dict get $spec from]
    set high [dict get $spec to]
    set count [llength $names]
    set step [expr {double($high - $low) / ($count - 1)}]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $names $i]
        if {$name in $placed} { error "pins: $name is listed twice" }
        lappend placed $name
        set along [expr {$low + $i * $step}]
        switch $edge {
            west - east { set pitch $track_pitch_y }
            north - south { set pitch $track_pitch_x }
        }
        set along [expr {round($along / $pitch) * $pitch}]
        if {$along < $low - 1e-6} { set along [expr {$along + $pitch}] }
        if {$along > $high + 1e-6} { set along [expr {$along - $pitch}] }
        switch $edge {
            west { set location [list 0 [expr {$along - $north_shift}]] }
            east { set location [list $die_width [expr {$along - $north_shift}]] }
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set expected $name [list $edge {*}$location]
    }
    puts [format "%-5s %3d pins on %s from %.2f to %.2f um" $edge $count $layer $low $high]
}

# Check that every port is placed where the plan puts it
set die [$block getDieArea]
set problems 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $expected $name]} {
        puts "pins: port $name has no edge"
        incr problems
        continue
    }
    lassign [dict get $expected $name] edge x y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set touches [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $touches $edge]} {
        puts "pins: $name is not on the $edge edge"
        incr problems
    }
    if {$edge in {west east}} {
        if {[dbu $centre_y] != [dbu $y]} {
            puts [format "pins: %s at y %.3f, planned %.3f" $name $centre_y $y]
            incr problems
        }
        if {$centre_y + $north_shift < $south_clearance} {
            puts "pins: $name lies within $south_clearance um of the revision A south edge"
            incr problems
        }
    } elseif {[dbu $centre_x] != [dbu $x]} {
        puts [format "pins: %s at x %.3f, planned %.3f" $name $centre_x $x]
        incr problems
    }
}
if {$problems} { error "pins: $problems ports misplaced" }
puts "pins: [llength $placed] ports on their edges at the planned positions"

save_stage 2_2_pins
