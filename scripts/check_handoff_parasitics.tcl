# Parasitics of one corner against the hand-off netlist

proc give_up {reason} {
    puts "check_handoff_parasitics: FAIL, $reason"
    exit 1
}
foreach variable {CHECK_CORNER CHECK_NETLIST CHECK_SPEF FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        give_up "$variable is not set"
    }
}
foreach path [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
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

# Read this corner's cells and the netlist
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design iqt
puts "check_handoff_parasitics: $corner corner, [file tail $::env(CHECK_NETLIST)] with [file tail $::env(CHECK_SPEF)]"

# Annotate and list every driver without parasitics
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    give_up "the parasitics do not read: $message"
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    give_up "no annotation counts in the report:\n$report"
}
set drivers {}
foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lappend drivers $pin
    }
}
if {[llength $drivers] != $unannotated + $partial} {
    give_up "the report lists [llength $drivers] drivers for $unannotated and $partial"
}

# Set aside drivers whose net has no load
# Such a net has no wire, so the extraction writes nothing for it, and nothing reads it.
set unloaded {}
set loaded {}
foreach pin $drivers {
    set object [get_pins -quiet $pin]
    set loads 1
    if {[llength $object] == 1} {
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] == 1} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
    }
    if {$loads} {
        lappend loaded $pin
    } else {
        lappend unloaded $pin
    }
}
set nets [llength [get_nets *]]
puts "check_handoff_parasitics: $nets nets, $unannotated unannotated and $partial partially annotated drivers"
if {[llength $unloaded]} {
    puts "check_handoff_parasitics: drivers without a load, so without parasitics: $unloaded"
}
if {[llength $loaded]} {
    puts "check_handoff_parasitics: FAIL, $corner corner, [llength $loaded] loaded drivers unannotated: [lrange $loaded 0 9]"
    exit 1
}
puts "check_handoff_parasitics: PASS, $corner corner, every loaded net annotated"
