# Port timing of the final layout at one corner, for the timing model check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Name the ports that stand for each interface
set sample_ports {
    coef_valid coef_last coef_data[0] coef_data[63] coef_kind[1] coef_pos[7] coef_ready
    req_valid req_data[0] req_data[15] req_ready
    res_ready res_valid res_last res_data[0] res_data[47]
}

proc give_up {reason} {
    puts "check_handoff_timing: FAIL, $reason"
    exit 1
}
foreach variable {CHECK_CORNER CHECK_DB CHECK_SPEF CHECK_SDC CHECK_TABLE} {
    if {![info exists ::env($variable)]} {
        give_up "$variable is not set"
    }
}
foreach path [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $path]} {
        give_up "no readable $path"
    }
}
set corner $::env(CHECK_CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
    give_up "no corner $corner, only [dict keys $processes]"
}
set process [dict get $processes $corner]

# Read the layouts and this corner's libraries alone
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
set_thread_count $threads

# Load the final layout with the hand-off parasitics of this corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)

# Read the functional constraints as the models were written from them
# The driving cells are left out and scan_en stays free, as for the models. The copy sources the
# port register search from its own folder.
set channel [open $::env(CHECK_SDC)]
set kept {"set iqt_scan_free 1"}
foreach line [split [read $channel] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $channel
set model_sdc [file rootname $::env(CHECK_TABLE)].sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
file copy -force [file join [file dirname [info script]] .. constraints port_registers.tcl] [file dirname $model_sdc]
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set period [expr {[get_property [get_clocks clk] period]}]
puts "check_handoff_timing: $corner corner, [file tail $::env(CHECK_DB)], [file tail $::env(CHECK_SPEF)], clk $period ps"

# Measure each port as the model defines its arcs
# An input's setup is the data delay from the port, less the capture clock latency, plus
# the register's setup time. It counts from an input delay of 0 on the ideal port clock.
# An output's clock-to-output is its latest arrival after the clock edge at the port.
set rows {}
foreach port $sample_ports {
    set object [get_ports -quiet $port]
    if {![llength $object]} {
        give_up "the layout has no port $port"
    }
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock clk $object
        set ends [find_timing_paths -from $object -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            give_up "no setup path from $port"
        }
        set end [lindex $ends 0]
        set value [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e12}]
        set endpoint [get_full_name [[$end path] pin]]
        lappend rows [list $port setup $value $endpoint]
    } else {
        set ends [find_timing_paths -to $object -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            give_up "no path to $port"
        }
        set end [lindex $ends 0]
        set value [expr {[$end data_arrival_time] * 1e12}]
        lappend rows [list $port clock_to_output $value [get_full_name [[$end path] pin]]]
    }
    puts [format "  %-14s %-16s %8.2f ps  %s" {*}[lindex $rows end]]
}

# Write the table for the model session
set channel [open $::env(CHECK_TABLE) w]
puts $channel "corner\t$corner"
puts $channel "period\t$period"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "check_handoff_timing: wrote $::env(CHECK_TABLE), [llength $rows] ports"
