# Metal-only ECO on spare cells

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(FLOW_IN).odb
source $platform_dir/setRC.tcl
source $::env(ECO_CHANGE)
set block [ord::get_db_block]

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "spare_eco: no instance $name"
    }
    return $inst
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Record every cell's master, place and orientation before the change
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set start_cells [cell_states]
set start_nets [llength [$block getNets]]
puts "spare_eco: [dict size $start_cells] cells and $start_nets nets in the routed database"

# Compare the cells with the start, and stop on any change
proc check_cells {start label} {
    set now [cell_states]
    set added 0
    set removed 0
    set resized 0
    set moved 0
    dict for {name state} $now {
        if {![dict exists $start $name]} {
            incr added
            puts "spare_eco: added $name"
            continue
        }
        lassign [dict get $start $name] master location orient
        if {[lindex $state 0] ne $master} {
            incr resized
            puts "spare_eco: resized $name from $master to [lindex $state 0]"
        }
        if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
            incr moved
            puts "spare_eco: moved $name from $location $orient to [lrange $state 1 2]"
        }
    }
    dict for {name state} $start {
        if {![dict exists $now $name]} {
            incr removed
            puts "spare_eco: removed $name"
        }
    }
    puts "spare_eco: $label: cells added $added, removed $removed, resized $resized, moved $moved"
    if {$added || $removed || $resized || $moved} {
        error "spare_eco: the change must keep every cell as it is"
    }
}

# Keep signals on M2 to M7 and clocks on M5 to M7, as the flow routed them
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Make the nets of the change
foreach name $eco_new_nets {
    if {[find_net $name] ne "NULL"} {
        error "spare_eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}
puts "spare_eco: [llength $eco_new_nets] nets made"

# Move each listed pin onto its net, or off any net where the list gives "-"
# The spare gates and tie nets are dont_touch, which the database enforces on every connection, so
# each is released for its own move and then held again as placement left it.
set touched [dict create]
foreach item $eco_connections {
    lassign $item inst_name pin net_name
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_eco: no pin $pin on $inst_name"
    }
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set was [$iterm getNet]
    if {$was ne "NULL"} {
        if {[$was getSigType] in {POWER GROUND}} {
            error "spare_eco: $inst_name/$pin is a supply pin"
        }
        dict set touched [$was getName] 1
        set net_held [$was isDoNotTouch]
        $was setDoNotTouch 0
        $iterm disconnect
        $was setDoNotTouch $net_held
    }
    if {$net_name ne "-"} {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            error "spare_eco: no net $net_name for $inst_name/$pin"
        }
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch $inst_held
}
puts "spare_eco: [llength $eco_connections] pins moved, [dict size $touched] nets touched"

# Remove the nets that the change leaves with no pin, such as the outputs of the new spares
set removed_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    puts "spare_eco: net $name has no pin left and goes"
    dict unset touched $name
    odb::dbNet_destroy $net
    incr removed_nets
}

# Check that every touched net has exactly one driver, and that the listed spare pins sit on their nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
    if {$drivers != 1 || $loads < 1} {
        error "spare_eco: net $name has $drivers drivers and $loads loads"
    }
}
set channel [open $::env(ECO_USED)]
gets $channel
set rows 0
while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst_name cell type pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain [$net getName]] ne [plain $net_name]} {
        error "spare_eco: $inst_name/$pin is not on $net_name as listed"
    }
    incr rows
}
close $channel
puts "spare_eco: $rows pins of the used spares are on their listed nets"
foreach name $eco_new_spares {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "spare_eco: new spare $name still drives [[$iterm getNet] getName]"
        }
    }
}
check_cells $start_cells "after the change"

# Route the touched nets again, the rest of the wiring in place
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spare_eco: [llength $rerouted] nets lose their wires: [join [lsort $rerouted]]"
global_route -end_incremental

# Route in detail, and again where violations are left, as the flow's routing does
set violations $::env(FLOW_OUT).drc.rpt
proc violation_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_route -output_drc $violations -verbose 1
set count [violation_count $violations]
puts "spare_eco: $count violations left"
for {set pass 0} {$count > 0 && $pass < $route_repeats} {incr pass} {
    detailed_route -output_drc $violations -verbose 1
    set count [violation_count $violations]
    puts "spare_eco: $count violations left after pass [expr {$pass + 2}]"
}
if {$count} {
    error "spare_eco: $count router violations left, see $violations"
}
check_cells $start_cells "after routing"

# Time the routed change at both corners on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    foreach kind {max min} {
        puts [format "spare_eco: %s %s worst slack %.1f ps" $corner $kind [worst_slack -$kind -corner $corner]]
    }
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns

# Time the paths of the change: into and out of each paired spare flop
foreach flop $eco_flops {
    set pins [get_pins [string map {[ \\[ ] \\]} $flop]/QN]
    report_checks -path_delay max -corner slow -through $pins -digits 1
    report_checks -path_delay min -corner fast -through $pins -digits 1
    report_checks -path_delay max -corner slow -to [get_pins $flop/D] -digits 1
    report_checks -path_delay min -corner fast -to [get_pins $flop/D] -digits 1
    foreach {corner kind} {slow max fast min} {
        set slacks {}
        foreach ends [list [find_timing_paths -path_delay $kind -through $pins -corner $corner -group_path_count 1] \
                [find_timing_paths -path_delay $kind -to [get_pins $flop/D] -corner $corner -group_path_count 1]] {
            lappend slacks [expr {[llength $ends] ? [format "%.1f ps" [expr {[[lindex $ends 0] slack] * 1e12}]] : "untimed"}]
        }
        puts [format "spare_eco: %s %s slack from the flag %s, into it %s" $corner $kind {*}$slacks]
    }
}
set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
puts "spare_eco: [llength $rerouted] nets routed again, $removed_nets nets removed, $count violations, $misses timing misses"
if {$misses} {
    error "spare_eco: $misses endpoints miss setup or hold after the change"
}

write_db $::env(FLOW_OUT).odb
