# Kit views

# Take each view from where sign-off reads it
# Sign-off reads the kit's open-flow platform first, and the PDK for the
# memories that the platform lacks. A DEF written against the PDK's own
# technology LEF names top via rules that sign-off can't find.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

proc kit_view {kind file} {
    if {[file exists $::platform/$kind/$file]} { return $::platform/$kind/$file }
    set folder [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$folder/$kind/$file
}

set lefs [list [kit_view lef sg13g2_tech.lef] [kit_view lef sg13g2_stdcell.lef]]
set slow_libs [list [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach master $macro_masters {
    lappend lefs [kit_view lef $master.lef]
    lappend slow_libs [kit_view lib ${master}_slow_1p08V_125C.lib]
}

# Give the cut layers the technology LEF's resistance
# The platform's wire values set every via to a tenth of it, and the
# database keeps that, while sign-off extracts with the LEF's values. Up to
# release 1.4 the pattern below found only Cont and Via1, since a later
# quantifier takes the greed of the first, and Via2 to TopVia2 kept the
# platform's values. Those releases keep it, so that they rebuild to their
# recorded sums. With all_cut_layers set, as from release 1.5, the file is
# read line by line and every cut layer must be found.
proc use_lef_cut_resistance {} {
    set file [open [lindex $::lefs 0]]
    set text [read $file]
    close $file
    set tech [ord::get_db_tech]
    set count 0
    if {![info exists ::all_cut_layers] || !$::all_cut_layers} {
        foreach {- name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1} $text] {
            if {![regexp {TYPE\s+CUT} $body] || ![regexp {\n\s*RESISTANCE\s+([\d.]+)\s*;} $body -> ohms]} continue
            [$tech findLayer $name] setResistance $ohms
            incr count
        }
        if {!$count} { error "no cut layer resistance in [lindex $::lefs 0]" }
        puts "views: $count cut layers take the technology LEF's resistance"
        return
    }

    # Read each cut layer's resistance
    set layer ""
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            dict set found $layer $ohms
        } elseif {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }

    # Check that every cut layer of the technology has its value
    set missing {}
    foreach tech_layer [$tech getLayers] {
        if {[$tech_layer getType] eq "CUT" && ![dict exists $found [$tech_layer getName]]} {
            lappend missing [$tech_layer getName]
        }
    }
    if {[llength $missing]} { error "no resistance in [lindex $::lefs 0] for cut layers $missing" }
    puts "views: [dict size $found] cut layers take the technology LEF's resistance: $found"
}
