# Abstract and netlist of the final layout

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(HANDOFF_IN).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Locate the notch as the floorplan does
set die [$block getDieArea]
set notch_left [expr {round((1.0 - $notch_width_share) * [$die xMax])}]
set notch_bottom [expr {round((1.0 - $notch_height_share) * [$die yMax])}]
puts [format "handoff: die %.2f x %.2f um, notch from (%.2f, %.2f)" [expr {[$die xMax] / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}] [expr {$notch_left / double($dbu)}] [expr {$notch_bottom / double($dbu)}]]

# Cover the notch on every routing layer
# The floorplan leaves one clearance inside the notch's inner edges for the ports there, and
# an obstruction drawn here keeps the same gap.
set clearance [expr {round(0.1 * $dbu)}]
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_left + $clearance && [$box yMin] <= $notch_bottom + $clearance &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set drawn {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] in $covered} continue
    odb::dbObstruction_create $block $layer [expr {$notch_left + $clearance}] \
        [expr {$notch_bottom + $clearance}] [$die xMax] [$die yMax]
    lappend drawn [$layer getName]
}
puts "handoff: notch covered on [lsort -unique $covered], drawn on {$drawn}"

# Write the abstract
# Every layer that the block uses is closed over the whole die, so that the top routes over
# neither the block nor the notch, and reaches only the pin shapes.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT).lef

puts "handoff: wrote $::env(HANDOFF_OUT).lef"
