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

# Write the abstract, then open the notch in it
# The bloated abstract closes every layer the block uses over the whole die. The notch holds
# reconstruction, and the top routes there to the request and residual pins, so each
# die-wide obstruction is replaced by the two rectangles of the L.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT).lef

set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set left [expr {$notch_left / double($dbu)}]
set bottom [expr {$notch_bottom / double($dbu)}]
set channel [open $::env(HANDOFF_OUT).lef]
set lines [split [read $channel] "\n"]
close $channel
set opened 0
set output {}
foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent right top] &&
        abs($right - $width) < 0.001 && abs($top - $height) < 0.001} {
        lappend output [format "%sRECT 0 0 %g %g ;" $indent $width $bottom]
        lappend output [format "%sRECT 0 %g %g %g ;" $indent $bottom $left $height]
        incr opened
    } else {
        lappend output $line
    }
}
if {$opened == 0} {
    puts "handoff: no die-wide obstruction found in the abstract"
    exit 1
}
set channel [open $::env(HANDOFF_OUT).lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "handoff: wrote $::env(HANDOFF_OUT).lef, notch from (%g, %g) open on %d layers" $left $bottom $opened]
