# Timing view and parasitics of one corner

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
    error "handoff: no corner $corner, only [dict keys $processes]"
}
set process [dict get $processes $corner]

# Read the technology, cell and macro layouts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Read this corner's cells alone
# With a second corner loaded, the model of the faster one takes the slower clock-to-output.
# The SRAMs have a typical view alone, which the constraints derate.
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

read_db $::env(HANDOFF_IN).odb
set ::clock_tree_built 1

# Extract the routed wires before the constraints, which take the port budgets from
# the clock arrivals
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT).spef
read_spef $::env(HANDOFF_OUT).spef

# Take the functional constraints without the port driving cells
# The model would otherwise count the clock port's driver into every arc, and the top adds
# its own driver again. scan_en stays free, as in the flow, so that it and the shift paths
# get arcs too. The copy sources the port register search from its own folder.
set channel [open $::env(HANDOFF_SDC)]
set kept {"set iqt_scan_free 1"}
set dropped 0
foreach line [split [read $channel] \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $channel
set model_sdc $::env(HANDOFF_MODEL_SDC)
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
file copy -force [file join [file dirname [info script]] .. constraints port_registers.tcl] [file dirname $model_sdc]
puts "handoff: $corner corner, $dropped driving cell lines dropped"
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Time the block as the model will
report_wns
report_worst_slack -min

# Write the block as one Liberty cell
write_timing_model -library_name iqt_$corner -cell_name iqt $::env(HANDOFF_OUT).lib
puts "handoff: wrote $::env(HANDOFF_OUT).lib and $::env(HANDOFF_OUT).spef"
