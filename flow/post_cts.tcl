# Timing repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(FLOW_IN).odb

# Read the constraints again with the tree built, so that port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew and load, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report timing and the clock targets
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_clock_targets $::env(FLOW_OUT).clock.rpt
puts [read [set channel [open $::env(FLOW_OUT).clock.rpt]]]
close $channel

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
