# Timing repair on the routed design

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] spare_islands.tcl]

read_db $::env(FLOW_IN).odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells

# Time the extracted wires, read before the constraints as sign-off reads them
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Find the SRAM clock pins whose lead is off the window on the extracted wires
# The trims after the tree were sized on estimated wires, and the routed leaf nets moved the leads
# of the pins with many trims by up to 6 ps, some past the window.
set sram_pins [sram_launch_pins]
set port_clocks [port_registers -chain_ends]

# Find the cells of retire's request path that no island reaches
# Placement put control islands at the worst paths into the retire stages that it saw before the
# tree. Repair after the tree can put other cells on those paths, and the spare cell check reads
# them on the final layout, so each such cell beyond the control distance gets an island of its own.
set retire_stages [file join [file dirname [info script]] .. scripts retire_read_cycle.stages]
set uncovered [spare_uncovered [dict values [spare_retire_cells $retire_stages $spare_retire_paths]] $spare_control_distance]
puts "eco: [llength $uncovered] cells of retire's request path beyond $spare_control_distance um of a spare of some type"
set eco_islands {}

# Repair in rounds, each on the wires that the round before it routed
# A trim or buffer that a round adds is timed on estimated wires until the round after it.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    puts "eco: round $round"
    set lead_middle [expr {0.5 * ($sram_clock_lead_min + $sram_clock_lead_max)}]
    set lead_low [expr {$sram_clock_lead_min + $sram_clock_lead_routed_guard}]
    set lead_high [expr {$sram_clock_lead_max - $sram_clock_lead_routed_guard}]
    set lead_misses {}
    foreach item $sram_pins {
        lassign $item sram_pin flop_clocks
        set lead [sram_lead $sram_pin $flop_clocks]
        if {$lead < $lead_low || $lead > $lead_high} {
            lappend lead_misses $item
            puts [format "eco: lead of %s is %.1f ps" [get_full_name $sram_pin] $lead]
        }
    }

    # Find tie cells that drive nothing
    # Synthesis ties the scan outputs low, and stitching moves them onto the chains. Stitching
    # removes only standard logic left without loads, so such a tie cell stays until here.
    set block [ord::get_db_block]
    set idle_ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            incr loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        }
        if {!$loads} {
            lappend idle_ties $inst
        }
    }
    set setup_misses [sta::endpoint_violation_count max]

    # Count hold below the routed margin as a miss
    # The constraints pick the register that the port delays count from as they are read. The earlier
    # stages read them before any wires, and picked one that put hold on the scan inputs 3 ps better
    # than sign-off reads it. Here they are read after extraction, as sign-off reads them, and hold is
    # repaired up to a margin of its own.
    set hold_misses [expr {[worst_slack -min] < $hold_routed_margin}]
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    report_wns
    report_tns
    report_worst_slack -min
    puts "eco: [llength $idle_ties] idle tie cells, [llength $lead_misses] SRAM leads, $setup_misses setup, $hold_misses hold and $limit_misses slew, load or fanout misses"

    # Repair only what misses, and route the changed nets again
    if {!([llength $idle_ties] || [llength $lead_misses] || $setup_misses || $hold_misses || $limit_misses ||
          ($round == 1 && [llength $uncovered]))} {
        break
    }
    if {$round == $eco_rounds} {
        puts "eco: round $round of $eco_rounds leaves these misses"
        break
    }
    remove_fillers
    global_route -start_incremental

    # Put an island of spare gates next to each uncovered cell of the request path, in free sites
    # within the control radius where there are some, or else over placed cells, which detailed
    # placement then moves aside. A gate of each type lies within about a micron of the island's
    # middle.
    if {$round == 1} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set rows [spare_island_rows SL 0 0]
        set width [spare_island_width $rows]
        set reach [expr {round($spare_control_radius * $dbu)}]
        set spare_boxes {}
        foreach target $uncovered {
            lassign $target cell_name x y
            if {![llength [spare_uncovered [list [$block findInst $cell_name]] $spare_control_distance]]} continue
            spare_region
            set fixed_only [array get spare_fixed]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
                set box [$inst getBBox]
                lappend spare_fixed([$box yMin]) [list [$box xMin] [$box xMax]]
            }
            set place [spare_find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width [llength $rows] $reach]
            if {$place eq ""} {
                array unset spare_fixed
                array set spare_fixed $fixed_only
                set place [spare_find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width [llength $rows] $reach]
            }
            if {$place eq ""} {
                puts "eco: no place for an island near $cell_name"
                continue
            }
            lassign $place left bottom
            set name [format "spare_eco_%03d" [expr {[llength $eco_islands] + 1}]]
            spare_make_gates $name SL $left $bottom
            lappend eco_islands [list $name retire SL 0 0 - $left $bottom]
            lappend spare_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength $rows] * $spare_row_pitch}]]
            puts [format "eco: island %s at (%.2f, %.2f) for %s" $name [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] $cell_name]
        }
    }

    # Remove the idle tie cells with their nets
    foreach inst $idle_ties {
        set nets [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
        puts "eco: removing [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }

    # Give each trim of a pin off the window the tree buffer that brings the lead nearest the
    # middle, one trim at a time. The nets keep their extracted wires while the cells change.
    # A pin whose trims are all at their fastest or slowest keeps its lead.
    set latest_flop [expr {[earliest_sink] + $clock_skew_target - $clock_skew_guard}]
    foreach item $lead_misses {
        lassign $item sram_pin flop_clocks
        set trims {}
        foreach pin [concat [list $sram_pin] $flop_clocks] {
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
            if {[llength $driver] && [string match sram_lead* [get_full_name $driver]]} {
                lappend trims [get_full_name $driver]
            }
        }

        # A tree buffer that clocks launching flops of this pin alone serves as a trim too, such as the
        # buffer below a residual bank's write gate
        set launchers [dict create]
        foreach pin $flop_clocks {
            dict set launchers [get_full_name $pin] 1
        }
        foreach pin $flop_clocks {
            set net [get_nets -of_objects $pin]
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
            if {![llength $driver] || [get_property [get_lib_cells -of_objects $driver] name] ni $clock_buffers} continue
            set alone 1
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                if {![dict exists $launchers [get_full_name $load]]} {
                    set alone 0
                    break
                }
            }
            if {$alone} {
                lappend trims [get_full_name $driver]
            }
        }

        # A tree buffer that drives the SRAM clock pin alone serves as a trim too
        set net [get_nets -of_objects $sram_pin]
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
        if {[llength $driver] && [llength [get_pins -of_objects $net -filter "direction==input"]] == 1 &&
            [get_property [get_lib_cells -of_objects $driver] name] in $clock_buffers} {
            lappend trims [get_full_name $driver]
        }
        # A trial may not delay the latest launching flop past the bound, or further past it
        set best [sram_lead $sram_pin $flop_clocks latest_now]
        set lead $best
        foreach trim [lsort -unique $trims] {
            set kept [get_property [get_lib_cells -of_objects [get_cells $trim]] name]
            foreach trial_cell $clock_buffers {
                replace_cell [get_cells $trim] $trial_cell
                set trial [sram_lead $sram_pin $flop_clocks latest]
                if {$latest <= max($latest_flop, $latest_now) && abs($trial - $lead_middle) < abs($best - $lead_middle)} {
                    set best $trial
                    set kept $trial_cell
                }
            }
            replace_cell [get_cells $trim] $kept
            sram_lead $sram_pin $flop_clocks latest_now
        }

        # Delay the launching flops of a pin still short of the window, a few at a time
        # One tree buffer ahead of all of a pin's launching flops overshoots the window, so each
        # leaf net's launching flops are taken in groups of a few, the smallest groups first, until
        # the lead is inside. Port registers keep their clock, since they stay on the clock at the notch.
        if {$best < $lead_low} {
            set groups {}
            set by_net [dict create]
            foreach pin $flop_clocks {
                if {[get_full_name $pin] in $port_clocks} continue
                dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
            }
            dict for {net pins} $by_net {
                for {set first 0} {$first < [llength $pins]} {incr first $lead_trim_group} {
                    lappend groups [lrange $pins $first [expr {$first + $lead_trim_group - 1}]]
                }
            }
            foreach pins [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups] {
                if {$best >= $lead_low} break
                set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
                    -buffer_name sram_lead -net_name sram_lead]
                set kept -
                foreach trial_cell $clock_buffers {
                    replace_cell $buffer $trial_cell
                    set trial [sram_lead $sram_pin $flop_clocks latest]
                    if {$latest <= $latest_flop && abs($trial - $lead_middle) < abs($best - $lead_middle)} {
                        set best $trial
                        set kept $trial_cell
                    }
                }
                if {$kept eq "-"} {

                    # Stop if more than the one buffer went, since an unmatched list strips every buffer
                    set count [llength [[ord::get_db_block] getInsts]]
                    remove_buffers [get_cells [get_full_name $buffer]]
                    if {[llength [[ord::get_db_block] getInsts]] != $count - 1} {
                        error "eco: removing a launch buffer of [get_full_name $sram_pin] changed the cell count from $count"
                    }
                } else {
                    replace_cell $buffer $kept
                    lappend trims [get_full_name $buffer]
                }
            }
        }

        # Take out launch trims of a pin past the window, one at a time
        # Routed leaf nets can lengthen a lead that the trims after the tree brought inside, and a
        # buffer of the pin's own then delays it by more than the excess. A trim delays one group of
        # launching flops, so taking it out moves the mean launch by a fraction of a buffer.
        if {$best > $lead_high} {
            foreach trim [lsort -unique $trims] {
                if {$best <= $lead_high} break
                if {![string match sram_lead* $trim]} continue
                set output_net [get_nets -of_objects [get_pins -of_objects [get_cells $trim] -filter "direction==output"]]
                set loads [get_pins -of_objects $output_net -filter "direction==input"]
                if {[get_full_name $sram_pin] in [lmap pin $loads { get_full_name $pin }]} continue
                set trim_cell [get_property [get_lib_cells -of_objects [get_cells $trim]] name]
                set count [llength [[ord::get_db_block] getInsts]]
                remove_buffers [get_cells $trim]
                if {[llength [[ord::get_db_block] getInsts]] != $count - 1} {
                    error "eco: removing the trim $trim of [get_full_name $sram_pin] changed the cell count from $count"
                }
                set trial [sram_lead $sram_pin $flop_clocks]
                if {abs($trial - $lead_middle) < abs($best - $lead_middle)} {
                    set best $trial
                    puts [format "eco: took out trim %s of %s, lead %.1f ps" $trim [get_full_name $sram_pin] $best]
                } else {
                    insert_buffer -buffer_cell $trim_cell -load_pins $loads -buffer_name sram_lead -net_name sram_lead
                }
            }
        }

        # Delay a pin still past the window by a buffer of its own
        if {$best > $lead_high} {
            set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [list $sram_pin] \
                -buffer_name sram_lead -net_name sram_lead]
            set kept -
            foreach trial_cell $clock_buffers {
                replace_cell $buffer $trial_cell
                set trial [sram_lead $sram_pin $flop_clocks]
                if {abs($trial - $lead_middle) < abs($best - $lead_middle)} {
                    set best $trial
                    set kept $trial_cell
                }
            }
            if {$kept eq "-"} {

                # Stop if more than the one buffer went, since an unmatched list strips every buffer
                set count [llength [[ord::get_db_block] getInsts]]
                remove_buffers [get_cells [get_full_name $buffer]]
                if {[llength [[ord::get_db_block] getInsts]] != $count - 1} {
                    error "eco: removing the buffer of [get_full_name $sram_pin] changed the cell count from $count"
                }
            } else {
                replace_cell $buffer $kept
                lappend trims [get_full_name $buffer]
            }
        }
        puts [format "eco: lead of %s from %.1f to %.1f ps by sizing %d trims" [get_full_name $sram_pin] $lead \
            [sram_lead $sram_pin $flop_clocks] [llength [lsort -unique $trims]]]
    }
    if {$limit_misses} {
        repair_design
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_routed_margin
    }
    detailed_placement
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1

    # Route the signal nets of the violations left first, so that the other wires give way to them
    # An SRAM pin that sits one spacing from a supply via of the grid has little room for its wire.
    # On release 2.2 one such pin kept three violations through the router's own rounds, and a
    # pass that routed its net first cleared them.
    for {set pass 0} {$pass < $route_repeats} {incr pass} {
        set channel [open $::env(FLOW_OUT).drc.rpt]
        set report [read $channel]
        close $channel
        set hemmed {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
            if {$name ni {VDD VSS} && $name ni $hemmed} {
                lappend hemmed $name
            }
        }
        if {![llength $hemmed]} break
        puts "eco: routing [llength $hemmed] nets of the violations left first: [join $hemmed]"
        detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1 -first_nets $hemmed
    }
    check_placement -verbose

    # Time the new wires
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_wns
    report_tns
    report_worst_slack -min
    puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses left"
    foreach item $lead_misses {
        puts [format "eco: lead of %s is %.1f ps on the new wires" [get_full_name [lindex $item 0]] [sram_lead {*}$item]]
    }
}

# Bring the port registers' mean arrival to the clock at the notch
# The tree builds the port registers' early arrival to a few picoseconds. The buffers at the root,
# which every sink's clock passes, take LVT or SLVT one at a time while that brings the mean at SS
# nearer the notch. This moves every sink alike, so skew and leads stay. A cell of another
# threshold voltage has the same footprint and pins, so the wires stay as routed.
proc port_mean {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [lindex [clock_arrival [get_pins $pin] $corner] 0]}]
    }
    return [expr {$total / [llength $pins]}]
}
set notch_pins [port_registers]
set mean [port_mean $notch_pins slow]
puts [format "eco: port registers' mean %.1f ps at SS, %.1f ps at FF, notch at %.1f and %.1f" $mean \
    [port_mean $notch_pins fast] $notch_clock_slow $notch_clock_fast]
if {abs($mean - $notch_clock_slow) > $notch_clock_tolerance} {

    # Find the clock buffers that every sink's clock passes, from the root down
    set tree_cells [concat $clock_buffers $clock_root_buffer [string map {_SL _L} $clock_root_buffer]]
    set candidates {}
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} break
        lappend candidates $inst
        set net [[$inst findITerm Y] getNet]
    }
    puts "eco: [llength $candidates] clock buffers carry every sink's clock"

    # Give them LVT while the port registers are early, or SLVT while late, one at a time
    foreach inst $candidates {
        if {abs($mean - $notch_clock_slow) <= $notch_clock_tolerance} break
        set kept [[$inst getMaster] getName]
        set other [expr {$mean < $notch_clock_slow ? [string map {_SL _L} $kept] : [string map {_L _SL} $kept]}]
        if {$other eq $kept || [lsearch -exact $tree_cells $other] < 0} continue
        replace_cell [get_cells [$inst getName]] $other
        set trial [port_mean $notch_pins slow]
        if {abs($trial - $notch_clock_slow) < abs($mean - $notch_clock_slow)} {
            set mean $trial
        } else {
            replace_cell [get_cells [$inst getName]] $kept
        }
    }
    puts [format "eco: port registers' mean %.1f ps at SS, %.1f ps at FF after the swaps" $mean [port_mean $notch_pins fast]]
    report_wns
    report_worst_slack -min
}

# Write the islands that this stage added, which the spare cell check reads beside placement's
set channel [open $::env(FLOW_OUT).spares w]
puts $channel "# island tag vt flops gate_host group x_dbu y_dbu"
foreach island $eco_islands {
    puts $channel $island
}
close $channel
puts "eco: [llength $eco_islands] islands added"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
