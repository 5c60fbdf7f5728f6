# Cells per unit of the synthesized netlist

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design iqt
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Count cells, flops and area by the first level of the instance name
set units {}
set flops {}
set area {}
set slvt 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top level"}]
    dict incr units $unit
    dict incr flops $unit [expr {[$master isSequential] ? 1 : 0}]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    incr total
}

set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-16s %8s %8s %10s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-16s %8d %8d %10.1f" $unit [dict get $units $unit] [dict get $flops $unit] [dict get $area $unit]]
}
puts $report [format "%-16s %8d" total $total]
puts $report [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $total}] $total]
close $report
