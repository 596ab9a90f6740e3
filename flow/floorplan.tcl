# Floorplan and memories

source flow/settings.tcl

# Read the design
load_views
read_verilog $::env(NETLIST)
link_design nbis
load_constraints

# Make the die and the rows
set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
puts [format "die %.2f x %.2f um, core %.2f to %.2f um in y" $die_width $die_height $core_bottom $core_top]

# Make the routing tracks
# The kit's cells sit on a grid of 0.48 um by 0.42 um, so every signal layer
# gets tracks on that grid.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find which edge of a memory holds its signal pins when it is placed
proc pin_edge {inst} {
    set box [$inst getBBox]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} { incr low } else { incr high }
    }
    if {$low > 0 && $high == 0} { return south }
    if {$high > 0 && $low == 0} { return north }
    error "[$inst getName]: signal pins on both edges"
}

# Choose the orientation that turns a memory's pins to one edge
# The kit's memories have every signal pin on one edge, so a mirror about the
# x axis turns them to the other edge.
proc face {inst edge} {
    $inst setOrient R0
    if {[pin_edge $inst] ne $edge} { return MX }
    return R0
}

# Place one memory with its pins turned to the logic
proc place_memory {role x y edge} {
    set inst [find_macro $role]
    set orient [face $inst $edge]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {[pin_edge $inst] ne $edge} {
        error "$role: pins face [pin_edge $inst], not $edge"
    }
    puts [format "%-7s %-32s %-3s at %8.2f %7.2f, pins to the %s" \
        $role [[$inst getMaster] getName] $orient $x $y $edge]
    return $inst
}

proc macro_width {role} { um [[[find_macro $role] getMaster] getWidth] }
proc macro_height {role} { um [[[find_macro $role] getMaster] getHeight] }

# Place the north row
# SNAP, FFT0 and FFT1 sit flush with the north core edge with their pins to the
# channel.
set macro_gap 50.0
set x $core_left
foreach role {u_snap u_fft0 u_fft1} {
    set y [expr {$core_top - [macro_height $role]}]
    place_memory $role $x $y south
    set x [snap_up [expr {$x + [macro_width $role] + $macro_gap}] $track_pitch_x]
}

# Place the south row
# PSD sits under SNAP, and each pair of CIR banks faces an 80 um channel that
# holds the two lane accumulators.
set pair_channel 80.0
place_memory u_psd $core_left $core_bottom north
set x [snap_up [expr {$core_left + [macro_width u_psd] + $macro_gap}] $track_pitch_x]
foreach {lower upper} {u_cir0 u_cir1 u_cir2 u_cir3} {
    place_memory $lower $x $core_bottom north
    set y [expr {$core_bottom + [macro_height $lower] + $pair_channel}]
    place_memory $upper $x $y south
    set x [snap_up [expr {$x + [macro_width $lower] + $macro_gap}] $track_pitch_x]
}

# Keep cells away from the memories
# The keep-out is wider above and below a memory, where its pin edge needs
# room for the escape routes of about 370 pins.
set halo_x 10.0
set halo_y 15.0
foreach inst [all_macros] {
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block the slots between neighbouring memories
# A slot is 50 um wide and ends at the die edge, so cells in it only crowd the
# routes at its mouth. Soft blockages keep global placement out of it.
proc block_gap {left right} {
    set a [macro_box $left]
    set b [macro_box $right]
    set y_low [expr {max([lindex $a 1], [lindex $b 1])}]
    set y_high [expr {min([lindex $a 3], [lindex $b 3])}]
    create_blockage -soft -region [list [um [lindex $a 2]] [um $y_low] [um [lindex $b 0]] [um $y_high]]
}

proc macro_box {roles} {
    set boxes [lmap role $roles { [find_macro $role] getBBox }]
    list [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]] \
        [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]] \
        [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]] \
        [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]
}

block_gap u_snap u_fft0
block_gap u_fft0 u_fft1
block_gap u_psd {u_cir0 u_cir1}
block_gap {u_cir0 u_cir1} {u_cir2 u_cir3}

check_macros

report_design_area
save_stage 2_1_floorplan
