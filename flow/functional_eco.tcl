# Functional ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(FLOW_IN).odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
source $::env(ECO_CHANGE)
set block [ord::get_db_block]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "functional_eco: no instance $name"
    }
    return $inst
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Count what the routed database holds before the change
set start_insts [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "functional_eco: [llength $eco_cells] new cells and [llength $eco_moves] moves to apply to $start_insts instances"

# Time the routed wires before the change
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_wns
report_worst_slack -min
remove_fillers
global_route -start_incremental

# Make the new cells and their output nets
set touched [dict create]
set new_insts {}
foreach item $eco_cells {
    lassign $item name master_name inputs outputs
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    foreach {pin net_name} $outputs {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
}

# Connect their inputs to the nets of the routed database or to each other
foreach item $eco_cells {
    lassign $item name master_name inputs outputs
    set inst [$block findInst $name]
    foreach {pin net_name} $inputs {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            error "functional_eco: no net $net_name for $name/$pin"
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Move the loads of each changed net, or one pin, onto the new logic
set old_drivers {}
foreach item $eco_moves {
    lassign $item kind target pin source_name
    set source [find_net $source_name]
    if {$source eq "NULL"} {
        error "functional_eco: no net $source_name"
    }
    dict set touched [$source getName] 1
    if {$kind eq "pin"} {
        set iterm [[find_inst $target] findITerm $pin]
        set net [$iterm getNet]
        puts "functional_eco: pin $target/$pin moves from [$net getName] to $source_name"
        $iterm disconnect
        $iterm connect $source
    } else {
        set net [find_net $target]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            error "functional_eco: net $target is missing or reaches a port"
        }
        set loads [loads_of $net]
        puts "functional_eco: [llength $loads] loads of [$net getName] move to $source_name"
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
        }
    }
    dict set touched [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [[$iterm getInst] getName]
        }
    }
}

# Remove the logic that now drives nothing, from the old drivers back
# Only combinational cells go. Registers, clock gates and macros keep their place and names.
set removed {}
set queue $old_drivers
while {[llength $queue]} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|TIE)} [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
            set used 1
        }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    lappend removed [$inst getName]
    puts "functional_eco: removing [$inst getName] ([$master getName]), which drives nothing"
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
    foreach net $inputs {
        dict set touched [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend queue [[$iterm getInst] getName]
            }
        }
    }
}
puts "functional_eco: [llength $removed] cells removed"

# Start each new cell at the middle of the drivers of its inputs and the loads of its outputs.
# Repeat, so that the new cells of one chain settle between its ends.
proc pin_cells {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
                lappend cells [$other getInst]
            }
        }
    }
    return $cells
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [pin_cells $inst] {
            if {$pass == 0 && [lsearch -exact $new_insts $other] >= 0} continue
            lassign [$other getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize the new cells alone, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "functional_eco: %s (%s) placed at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
check_placement -verbose

# Route the touched nets again, and fill
filler_placement $fill_cells
global_connect
set touched_nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend touched_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "functional_eco: [llength $touched_nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1
check_placement -verbose

# Time the new wires, and repair setup and hold on the new logic alone
# Every cell of the routed database is held, so repair can only size the new cells and add buffers.
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
        $inst setDoNotTouch 1
    }
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_wns
    report_tns
    report_worst_slack -min
    set setup_misses [sta::endpoint_violation_count max]
    set hold_misses [expr {[worst_slack -min] < $hold_routed_margin}]
    puts "functional_eco: round $round, $setup_misses setup misses, worst hold [format %.1f [worst_slack -min]] ps"
    if {!$setup_misses && !$hold_misses} break
    if {$round == $eco_rounds} {
        puts "functional_eco: round $round of $eco_rounds leaves these misses"
        break
    }
    remove_fillers
    global_route -start_incremental

    # Lock the held cells before repair, since sizing a new cell up can push its neighbours aside
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_routed_margin
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
puts "functional_eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses"
puts "functional_eco: [llength $new_insts] cells of the change, [expr {[llength [$block getInsts]] - $start_insts + [llength $removed] - [llength $new_insts]}] cells of repair and fill, [llength $removed] removed, [llength $touched_nets] nets routed again"

write_db $::env(FLOW_OUT).odb
