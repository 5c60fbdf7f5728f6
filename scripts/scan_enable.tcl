# Scan enable arrival at SS

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/libraries.tcl

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Read the layout and its extracted wires, then the flow's constraints, which leave scan_en free
read_db $::env(SCAN_EN_DB)
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $root/flow/iqt_flow.sdc
set_propagated_clock [all_clocks]
puts "scan enable report of [file normalize $::env(SCAN_EN_DB)], slow corner, extracted wires of [file normalize $::env(SCAN_EN_SPEF)]"
puts "Times are in ps, late and derated, from the launching clk edge at 0, with the input delay and multicycle of scan_en in flow/iqt_flow.sdc."
puts "Settle is the time from scan_en at its port to the clk edge at its port that first captures or shifts with it."

set port [get_ports -quiet scan_en]
if {![llength $port]} {
    puts "scan_enable: FAIL: no scan_en port"
    exit 1
}

# Find the scan-enable pins of the scan flops and the test-enable pins of the clock gates
set groups [dict create]
dict set groups "scan flops" [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
dict set groups "clock gates" [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]

# Give a pin's latest arrival and its edge, or nothing where no path reaches it
proc latest_arrival {pin} {
    set latest {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && (![llength $latest] || $arrival > [lindex $latest 0])} {
            set latest [list $arrival $edge]
        }
    }
    return $latest
}

# Give the figures and the full report of the path from scan_en to a pin's edge, or nothing where they can't be read
# The settle time is the time from the port to the pin, less the time from the capturing clk edge at the clock port to
# the required time, which holds the capture clock's arrival, setup and uncertainty.
proc path_figures {pin edge} {
    with_output_to_variable text {
        report_checks -from [get_ports scan_en] -${edge}_to $pin -path_delay max -format full_clock_expanded -digits 1
    }
    set edges [regexp -all -inline {([-0-9.]+)\s+clock clk \(rise edge\)} $text]
    if {[llength $edges] != 4
        || ![regexp {([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+input external delay} $text -> input_delay]
        || ![regexp {([-0-9.]+)\s+[v^]\s+scan_en \(in\)} $text -> port_arrival]
        || ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {([-0-9.]+)\s+data required time} $text -> required]
        || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        puts $text
        return {}
    }
    set capture_edge [lindex $edges end]
    dict create pin [get_full_name $pin] edge $edge input_delay $input_delay port_arrival $port_arrival arrival $arrival \
        from_port [expr {$arrival - $port_arrival}] capture_edge $capture_edge required $required slack $slack \
        settle [expr {$arrival - $port_arrival + $capture_edge - $required}] text $text
}

proc describe {group title figures} {
    dict with figures {
        puts [format "%s: %s: %s (%s), arrival %.1f, %.1f after the port (%.1f there, %.1f of input delay)" \
            $group $title $pin $edge $arrival $from_port $port_arrival $input_delay]
        puts [format "%s: %s: capture edge %.1f, required %.1f, slack %.1f, settle %.1f" \
            $group $title $capture_edge $required $slack $settle]
    }
}

foreach {group pins} $groups {
    verdict "$group found" [expr {[llength $pins] > 0}] "[llength $pins] SE pins"
    if {![llength $pins]} continue

    # Check that scan_en reaches every pin, and take the latest
    set reached 0
    set latest {}
    set unreached {}
    foreach pin $pins {
        set arrival [latest_arrival $pin]
        if {![llength $arrival]} {
            lappend unreached [get_full_name $pin]
            continue
        }
        incr reached
        if {![llength $latest] || [lindex $arrival 0] > [lindex $latest 0]} {
            set latest [list {*}$arrival $pin]
        }
    }
    set paths [find_timing_paths -from $port -to $pins -path_delay max -group_path_count [expr {2 * [llength $pins]}] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends [dict create]
    foreach path $paths {
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    foreach pin $pins {
        if {![dict exists $ends [get_full_name $pin]]} {
            lappend unreached [get_full_name $pin]
        }
    }
    verdict "$group reached" [expr {$reached == [llength $pins] && [dict size $ends] == [llength $pins]}] \
        "$reached with an arrival, [dict size $ends] on a path from scan_en[expr {[llength $unreached] ? ", not [lindex $unreached 0]" : ""}]"
    if {![llength $latest]} continue

    # Read the path to the latest pin
    lassign $latest arrival edge pin
    set late [path_figures $pin $edge]
    verdict "$group latest path" [expr {[llength $late] && abs([dict get $late arrival] - $arrival) < 0.1}] \
        "[get_full_name $pin] ($edge) at [format %.1f $arrival], path [expr {[llength $late] ? [dict get $late arrival] : "unread"}]"
    if {![llength $late]} continue
    describe $group "latest arrival" $late

    # Read the path of least slack, which needs the longest settle
    set worst {}
    foreach edge {rise fall} {
        set path [find_timing_paths -from $port -${edge}_to $pins -path_delay max -group_path_count 1]
        if {![llength $path]} continue
        set figures [path_figures [get_property $path endpoint] $edge]
        if {[llength $figures] && (![llength $worst] || [dict get $figures slack] < [dict get $worst slack])} {
            set worst $figures
        }
    }
    verdict "$group least slack path" [expr {[llength $worst] > 0}] \
        [expr {[llength $worst] ? "[dict get $worst pin] ([dict get $worst edge])" : "no path read"}]
    if {![llength $worst]} continue
    describe $group "least slack" $worst
    verdict "$group within the constraint" [expr {[dict get $worst slack] >= 0.0}] [format "least slack %.1f" [dict get $worst slack]]
    puts "path to the latest arrival, $group"
    puts [dict get $late text]
    if {[dict get $worst pin] ne [dict get $late pin] || [dict get $worst edge] ne [dict get $late edge]} {
        puts "path of least slack, $group"
        puts [dict get $worst text]
    }
}

if {$failures} {
    puts "scan_enable: FAIL: $failures failed"
    exit 1
}
puts "scan_enable: PASS"
