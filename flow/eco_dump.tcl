# Connectivity dump for the ECO

# Read a database, or link a netlist
source flow/views.tcl
if {[info exists ::env(DATABASE)]} {
    foreach lef $lefs { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
    read_db $::env(DATABASE)
} else {
    foreach lef $lefs { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design nbis
}
set block [ord::get_db_block]

# Write one line per port, cell and signal pin
# Lines are tab-separated: port NAME DIRECTION NET, cell NAME MASTER X Y
# STATUS, and pin CELL PIN DIRECTION NET.
set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t$net_name"
}
set cells 0
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    puts $out "cell\t[$inst getName]\t[[$inst getMaster] getName]\t[lindex $location 0]\t[lindex $location 1]\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
    incr cells
}
close $out
puts "dump: $cells cells written to $::env(DUMP)"
