# Timing model of one corner against the final layout's port timing

# Set the limits of the comparison, in ps and fF
# The models' clock-to-output arcs are plain delay arcs, which a top derates with its own
# cells, so the block's 5% is applied to them here. Setup arcs already hold the derates.
set tolerance 5.0
set output_load 5.0
set late_derate 1.05
set early_derate 0.95
set interfaces {coef_ req_ res_}

proc give_up {reason} {
    puts "check_handoff_model: FAIL, $reason"
    exit 1
}
foreach variable {CHECK_LIBERTY CHECK_WRAPPER CHECK_TABLE} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        give_up "no readable $variable"
    }
}

# Read the block's figures
set channel [open $::env(CHECK_TABLE)]
set block_rows {}
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        corner { set corner [lindex $fields 1] }
        period { set period [lindex $fields 1] }
        default {
            if {[llength $fields] != 4 || [lindex $fields 1] ni {setup clock_to_output} || ![string is double -strict [lindex $fields 2]]} {
                give_up "unreadable line in $::env(CHECK_TABLE): $line"
            }
            lappend block_rows $fields
        }
    }
}
close $channel
if {![info exists corner] || ![info exists period] || ![llength $block_rows]} {
    give_up "$::env(CHECK_TABLE) holds no corner, period or port"
}

# Place the model once in the wrapper, clocked as a routed top would clock it
read_liberty $::env(CHECK_LIBERTY)
if {![llength [get_libs -quiet iqt_$corner]]} {
    give_up "[file tail $::env(CHECK_LIBERTY)] holds no library iqt_$corner"
}
read_verilog $::env(CHECK_WRAPPER)
link_design iqt_wrapper
puts "check_handoff_model: $corner corner, [file tail $::env(CHECK_LIBERTY)] in [file tail $::env(CHECK_WRAPPER)]"
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load $output_load [all_outputs]
set_timing_derate -cell_delay -late $late_derate
set_timing_derate -cell_delay -early $early_derate

# Compare each port's arc with the block
set failures 0
set compared 0
set seen {}
puts [format "  %-14s %-16s %9s %9s %8s" port arc block model difference]
foreach row $block_rows {
    lassign $row port arc block endpoint
    set object [get_ports -quiet $port]
    if {![llength $object]} {
        give_up "the wrapper has no port $port"
    }
    if {$arc eq "setup"} {
        set ends [find_timing_paths -from $object -path_delay max -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $object -path_delay max -group_path_count 1]
    }
    if {![llength $ends]} {
        puts [format "  %-14s %-16s %9.2f %9s %8s  FAIL, no arc in the model" $port $arc $block - -]
        incr failures
        continue
    }
    set end [lindex $ends 0]
    if {$arc eq "setup"} {
        set model [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e12}]
    } else {
        set model [expr {[$end data_arrival_time] * 1e12}]
    }
    set difference [expr {$model - $block}]
    set ok [expr {abs($difference) <= $tolerance}]
    puts [format "  %-14s %-16s %9.2f %9.2f %8.2f  %s" $port $arc $block $model $difference [expr {$ok ? "ok" : "FAIL, over $tolerance ps"}]]
    if {!$ok} {
        incr failures
    }
    incr compared
    foreach prefix $interfaces {
        if {[string match $prefix* $port]} {
            dict set seen $prefix 1
        }
    }
}
set unseen [lmap prefix $interfaces { if {[dict exists $seen $prefix]} continue; set prefix }]
if {[llength $unseen]} {
    puts "check_handoff_model: no port compared for $unseen"
    incr failures
}

if {$failures} {
    puts "check_handoff_model: FAIL, $corner corner, $failures of [llength $block_rows] ports off by more than $tolerance ps or not compared"
    exit 1
}
puts "check_handoff_model: PASS, $corner corner, $compared ports within $tolerance ps"
