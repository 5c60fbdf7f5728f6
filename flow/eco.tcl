# Timing repair on the routed design

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
report_wns
report_tns
report_worst_slack -min
puts "eco: $setup_misses setup, $hold_misses hold and $limit_misses slew, load or fanout misses"

# Repair only what misses, and route the changed nets again
if {$setup_misses || $hold_misses || $limit_misses} {
    remove_fillers
    global_route -start_incremental
    if {$limit_misses} {
        repair_design
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1
    check_placement -verbose

    # Time the new wires
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_wns
    report_tns
    report_worst_slack -min
    puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses left"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
