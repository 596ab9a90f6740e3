# Scan flip-flops

source flow/settings.tcl
load_stage 2_2_pins

set db [ord::get_db]
set block [ord::get_db_block]

# Pair each flip-flop with its scan twin
# Every flop of the kit has an asynchronous reset, and its scan twin adds SCD
# and SCE to the same pins, so sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1.
proc scan_twin {master} {
    if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> base]} { return NULL }
    set twin [[ord::get_db] findMaster sg13g2_s$base]
    if {$twin eq "NULL"} { error "scan: [$master getName] has no scan twin" }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            error "scan: [$twin getName] lacks pin [$mterm getName]"
        }
    }
    foreach pin {SCD SCE} {
        if {[$twin findMTerm $pin] eq "NULL"} { error "scan: [$twin getName] lacks pin $pin" }
    }
    return $twin
}

# Swap every flop in place
# The scan enable of every flop joins scan_en, so that with scan_en low the
# design is the synthesized one. Each flop shifts its own output until the
# chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: the design has no scan_en net" }

set swapped [dict create]
set others [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
        dict incr others [$master getName]
        continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_q]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect $scan_enable
    dict incr swapped [$master getName]
}

dict for {master count} $swapped {
    puts [format "scan: %6d %-18s -> %s" $count $master [[scan_twin [$db findMaster $master]] getName]]
}
dict for {master count} $others {
    puts [format "scan: %6d %-18s left as it is" $count $master]
}

# Take the clock gates' test enables straight from scan_en
# Synthesis distributes scan_en to the gates through buffers and inverter
# pairs. Each is traced back to the port, and the gate joins scan_en itself,
# so that it shares the scan enable tree that layout builds for the flops.
proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return NULL
}

set distribution {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
    set net [$enable getNet]
    set inverted 0
    while {$net ne $scan_enable} {
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_cell $net]}]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName] -> kind]} {
            error "scan: [$inst getName] SCE does not come from scan_en through buffers"
        }
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        lappend distribution $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$inverted} { error "scan: [$inst getName] SCE takes scan_en inverted" }
    $enable disconnect
    $enable connect $scan_enable
}

# Remove the distribution cells that drive nothing now
set names [lsort -unique [lmap driver $distribution { $driver getName }]]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $names {
        set driver [$block findInst $name]
        if {$driver eq "NULL"} continue
        set net [[$driver findITerm [expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $driver
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
    }
}
puts "scan: clock gates' test enables joined to scan_en, $removed distribution cells removed"

# Check that no plain flop is left and every scan enable is tied
# A clock gate's test enable must be on scan_en too, so that the flops behind
# it shift.
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[scan_twin $master] ne "NULL"} { error "scan: [$inst getName] is still [$master getName]" }
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} continue
    if {[$enable getNet] ne $scan_enable} { error "scan: [$inst getName] SCE is not on scan_en" }
    if {[$inst findITerm GCLK] ne "NULL"} { incr gates } else { incr flops }
}
puts "scan: $flops scan flops and $gates clock gates, every SCE on scan_en, chains not stitched"

save_stage 2_3_scan
