# Scan flop swap

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Replace each flop by its scan twin, in place and under the same name
# SDFH has QN only, as the flop it replaces, so every connection carries over.
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
            lappend unscannable "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setOrigin {*}$origin
        $scan_flop setPlacementStatus $status
    }
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $unscannable]} {
    error "scan: [llength $unscannable] flops have no scan twin, such as [lrange $unscannable 0 4]"
}
puts "scan: swapped $swapped flops to SDFH"

global_connect

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
