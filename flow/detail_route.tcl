# Detailed routing

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Count the violations in the router's report
proc violation_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Route on the guides of the global route
set violations $::env(FLOW_OUT).drc.rpt
detailed_route -output_drc $violations -verbose 1
set count [violation_count $violations]
puts "route: $count violations left"

# Route again where a few violations are left
# The SRAM pins that sit one spacing from the macro's own M4 supply strap are the usual cause,
# and a second pass with the rest of the wires in place clears them.
for {set pass 0} {$count > 0 && $pass < $route_repeats} {incr pass} {
    detailed_route -output_drc $violations -verbose 1
    set count [violation_count $violations]
    puts "route: $count violations left after pass [expr {$pass + 2}]"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
