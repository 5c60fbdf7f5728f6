# Timing report of a placed stage

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Summarize slack and the worst paths
set report $::env(FLOW_REPORT)
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel "setup violations [sta::endpoint_violation_count max]"
puts $channel "hold violations [sta::endpoint_violation_count min]"
close $channel
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
