# Final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(FLOW_IN).odb

# Check cells, supplies and wires
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
detailed_route -check_only -output_drc $::env(FLOW_OUT).drc.rpt
set channel [open $::env(FLOW_OUT).drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set wiring_faults [check_wiring]
puts "finish: $router_violations router violations, $wiring_faults wiring faults"
if {$router_violations || $wiring_faults} {
    error "finish: the routed design is not clean, see $::env(FLOW_OUT).drc.rpt"
}

# Write the layout before extraction, which drops the router's patches
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(FLOW_OUT).v

# Extract, and report timing and the clock targets on the routed wires
# The platform has one set of extraction rules, which both corners read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    puts "finish: $corner corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_targets $::env(FLOW_OUT).clock.rpt
puts [read [set channel [open $::env(FLOW_OUT).clock.rpt]]]
close $channel
