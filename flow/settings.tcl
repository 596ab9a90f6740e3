# Layout settings shared by every stage

# Run parameters from make
set variant $::env(VARIANT)
set layout_dir $::env(LAYOUT_DIR)
set threads $::env(THREADS)
set_thread_count $threads

source flow/views.tcl

# Wire parasitics of the platform, whose extraction sign-off follows
set rc_file $platform/setRC.tcl

# Routing layers
# Signals stay on Metal1 to Metal5, and the grid takes Metal5 and the top metals.
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set site CoreSite

# Global routing capacity by layer
# Metal2 keeps the most room in hand for pin access in the rows. Metal3 keeps
# less, because the strap columns take horizontal tracks at every rail and the
# notch bank's horizontal demand meets the capacity there. The memories'
# obstructions close Metal1 to Metal4 over them, so only Metal5 crosses a
# memory.
set layer_adjustments {Metal2 0.65 Metal3 0.30 Metal4 0.15 Metal5 0.15}

proc set_layer_adjustments {} {
    dict for {layer share} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Read the views and a checkpoint of an earlier stage
proc load_views {} {
    foreach lef $::lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc load_stage {name} {
    load_views
    read_db $::layout_dir/$name.odb
}

# Read the functional constraints and fail on any line that matches nothing
proc load_constraints {} {
    tee -variable log [list read_sdc $::env(SDC)]
    if {[regexp -line {^.*(not found|matches nothing|no (ports|pins|cells|nets|clocks) match).*$} $log line]} {
        error "constraints: $line"
    }
    source $::rc_file
}

# Write a stage's checkpoint as a database and a DEF
proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
    puts "saved $::layout_dir/$name.odb"
}

# Convert between microns and database units
proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Round a length in microns up to a whole number of pitches
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# Find the memory that serves one role, by its master and its instance path
proc find_macro {role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_masters} continue
        if {[regexp "(^|\[./\])${role}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "memory $role: [llength $found] instances of a kit memory match"
    }
    return [lindex $found 0]
}

proc all_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Check the memories
# Each must be fixed, inside the core, on the manufacturing grid and clear of
# every other memory.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [all_macros]
    if {[llength $macros] != 8} {
        error "expected 8 memories, found [llength $macros]"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
                [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                error "$name overlaps [$other getName]"
            }
        }
    }
    puts "memories: 8 placed, fixed, inside the core and clear of each other"
}

# Die and core
# The margin is a whole number of tracks in both directions, so the core and
# its rows start on the track grid.
set core_margin 10.08
source flow/outline_$variant.tcl

# Rows beyond a memory's keep-out that take its read-data capture cells
set read_capture_rows 3

# Checkpoint that the finishing stage starts from
set routed_stage 5_route

# Clock tree options and clock wire values, as the tool sets them
set clock_tree_options {}

proc with_clock_wires {script} {
    uplevel 1 $script
}

# Release of the flow
# RELEASE=1.2 from make adds release 1.2's settings to those above,
# RELEASE=1.4 adds release 1.4's to those of release 1.2, RELEASE=1.5 adds
# release 1.5's to those of release 1.4, and RELEASE=2.0, the 137.28 MHz speed
# grade, adds its own to those of release 1.5.
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.0"}]
if {$release in {1.2 1.4 1.5 2.0}} {
    source flow/release_1_2.tcl
    if {$release in {1.4 1.5 2.0}} { source flow/release_1_4.tcl }
    if {$release in {1.5 2.0}} { source flow/release_1_5.tcl }
    if {$release eq "2.0"} { source flow/release_2_0.tcl }
} elseif {$release ne "1.0"} {
    error "release $release has no flow settings"
}
