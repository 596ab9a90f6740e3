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
