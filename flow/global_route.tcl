# Global routing, repair on routed wires and fill

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells

# Keep signals on M2 to M7 and the clock trunk on M5 to M7
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and stop on overflow
set congestion $::env(FLOW_OUT).congestion.rpt
global_route -congestion_report_file $congestion -verbose

# Repair on the routed wires, and update the routes that the repair touched
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Fill every row before detailed routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report timing and the clock targets
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_clock_targets $::env(FLOW_OUT).clock.rpt
puts [read [set channel [open $::env(FLOW_OUT).clock.rpt]]]
close $channel

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
