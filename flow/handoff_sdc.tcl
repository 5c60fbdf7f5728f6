# Constraints of one mode as applied to the final layout

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(HANDOFF_IN).odb
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree
# The port delays count from the register nearest the mean clock arrival. The written file
# names that register's clock pin, so it needs nothing from the sign-off installation.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"
