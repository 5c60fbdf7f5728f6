# Timing repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(FLOW_IN).odb

# Read the constraints again with the tree built, so that port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Split placed pins into groups of at most the limit, halving each group across its longer side
# Each item is {x y pin}, in database units.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_place [lrange $sorted $half end] $limit]]
}

# Build the scan enable tree
# Left to repair, scan_en is a fanout problem, and the 833 ps trial drove its 12,602 pins through
# 774 repair cells up to 18 deep, 1.31 ns from the port to the latest pin. Its own tree groups the
# enable pins by place, gives each group a buffer at its centre, and groups those buffers the same
# way up to the port buffer. It is built after the clock tree, because the tree builder gave a
# tree 13 ps later at the notch on the placement that it changed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] findITerm Y] ne "NULL"} {
    set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Take out the buffers and inverters that placement's repair put on scan_en, and move their enable
# pins onto the port buffer's net
set network {}
set sinks {}
set nets [list [list $enable_net 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend network $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {[regexp {INV} $master] ? !$inverted : $inverted}]]
        } elseif {$inverted} {
            error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne $enable_net} {
        $iterm disconnect
        $iterm connect $enable_net
    }
}
foreach inst $network {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $network] cells of placement's repair taken out"

# Buffer the enable pins level by level
set items {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
puts "scan enable: [llength $items] enable pins on [$enable_net getName]"
set limit $scan_enable_leaf_pins
set cell $scan_enable_leaf_cell
set level 0
while {[llength $items] > $scan_enable_branch_pins || $level == 0} {
    incr level
    set next {}
    foreach group [split_by_place $items $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group { lindex $item 2 }]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_enable_$level -net_name scan_enable_$level]
        lappend next [list $x $y "[get_full_name $buffer]/A"]
    }
    puts "scan enable: level $level, [llength $next] buffers of $cell"
    set items $next
    set limit $scan_enable_branch_pins
    set cell $scan_enable_branch_cell
}

estimate_parasitics -placement

# Find the flops that launch into each SRAM clock pin
set sram_pins [sram_launch_pins]

# Trim each SRAM lead with buffers on leaf nets
# The tree step lifts each SRAM clock gate by whole levels and reads each lead before the later
# lifts load the same trunk nets and before legalization, in a session that reads leads longer
# than one that reads the tree back. Its leads came out 1 to 29 ps shorter than it reported, so
# they are measured again here, as the clock report measures them. A pin short of the window gets
# a buffer ahead of its launching flops on each of their leaf nets, and a pin past it a buffer of
# its own. Of the tree's buffers, the one that brings the lead closest to the middle of the window
# is kept. Pins within a guard of the window's edges are trimmed too, since repair and legalization
# shift the leads by a picosecond or so.
proc lead_buffers {groups} {
    global clock_buffers
    set buffers {}
    foreach pins $groups {
        lappend buffers [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
            -buffer_name sram_lead -net_name sram_lead]
    }
    return $buffers
}

# Give the buffers the cell that brings the lead closest to the middle, or take them out
# Buffers that delay flops keep them within the latest flop arrival. A buffer on the SRAM pin
# delays no flop, so the bound does not apply to it.
proc pick_cell {sram_pin flop_clocks buffers lead cell {bounded 1}} {
    global clock_buffers lead_middle latest_flop
    set best_lead $lead
    set best_cell $cell
    foreach trial_cell $clock_buffers {
        foreach buffer $buffers {
            replace_cell $buffer $trial_cell
        }
        estimate_parasitics -placement
        set trial [sram_lead $sram_pin $flop_clocks latest]
        if {(!$bounded || $latest <= $latest_flop) && abs($trial - $lead_middle) < abs($best_lead - $lead_middle)} {
            set best_lead $trial
            set best_cell $trial_cell
        }
    }
    if {$best_cell eq "-"} {

        # Stop if more than these buffers went, since an unmatched list strips every buffer
        set count [llength [[ord::get_db_block] getInsts]]
        remove_buffers [get_cells [lmap buffer $buffers { get_full_name $buffer }]]
        if {[llength [[ord::get_db_block] getInsts]] != $count - [llength $buffers]} {
            error "post_cts: removing [llength $buffers] trim buffers changed the cell count from $count"
        }
    } else {
        foreach buffer $buffers {
            replace_cell $buffer $best_cell
        }
    }
    estimate_parasitics -placement
    return [list $best_lead $best_cell]
}

set lead_middle $sram_clock_lead_aim

# Keep every delayed flop within the skew target of the earliest sink, a port register or an SRAM
# clock pin, since the tree clocks both ahead of the other flops
set latest_flop [expr {[earliest_sink] + $clock_skew_target - $clock_skew_guard}]
puts "post_cts: delayed flops stay within [format %.1f $latest_flop] ps"
set lead_low [expr {$sram_clock_lead_min + $sram_clock_lead_guard}]
set lead_high [expr {$sram_clock_lead_max - $sram_clock_lead_guard}]
set trimmed {}
set report [open $::env(FLOW_OUT).sram_trim.rpt w]
puts $report [format "%-48s %8s %8s %8s %s" "SRAM clock pin" lead_ps trimmed buffers cell]
# Port registers are never delayed, since they stay on the clock at the notch
set port_clocks [port_registers -chain_ends]
foreach item $sram_pins {
    lassign $item sram_pin flop_clocks
    set lead [sram_lead $sram_pin $flop_clocks]
    set best [list $lead -]
    set count 0
    if {$lead < $lead_low} {
        set groups [dict create]
        foreach pin $flop_clocks {
            if {[get_full_name $pin] in $port_clocks} continue
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set buffers [lead_buffers [dict values $groups]]
        set best [pick_cell $sram_pin $flop_clocks $buffers $lead -]
        if {[lindex $best 1] ne "-"} {
            lappend trimmed [list $sram_pin $flop_clocks $buffers [lindex $best 1] 1]
            incr count [llength $buffers]
        }

        # Delay one leaf net's flops more at a time, the smallest groups first, where one buffer
        # on each overshoots or falls short
        foreach pins [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dict values $groups]] {
            if {[lindex $best 0] >= $lead_low} break
            set buffers [lead_buffers [list $pins]]
            set trial [pick_cell $sram_pin $flop_clocks $buffers [lindex $best 0] -]
            if {[lindex $trial 1] ne "-"} {
                set best $trial
                lappend trimmed [list $sram_pin $flop_clocks $buffers [lindex $trial 1] 1]
                incr count
            }
        }
    } elseif {$lead > $lead_high} {
        set buffers [lead_buffers [list [list $sram_pin]]]
        set best [pick_cell $sram_pin $flop_clocks $buffers $lead - 0]
        if {[lindex $best 1] ne "-"} {
            lappend trimmed [list $sram_pin $flop_clocks $buffers [lindex $best 1] 0]
            incr count
        }
    }
    puts $report [format "%-48s %8.1f %8.1f %8d %s" [get_full_name $sram_pin] $lead [lindex $best 0] $count [lindex $best 1]]
}

# Pick the cells again, since a trim shifts the leaf nets that later trims shared
puts $report ""
foreach item $trimmed {
    lassign $item sram_pin flop_clocks buffers cell bounded
    set lead [sram_lead $sram_pin $flop_clocks]
    lassign [pick_cell $sram_pin $flop_clocks $buffers $lead $cell $bounded] best_lead best_cell
    puts $report [format "%-48s %8.1f %8.1f %8d %s" [get_full_name $sram_pin] $lead $best_lead [llength $buffers] $best_cell]
}
close $report
puts [read [set channel [open $::env(FLOW_OUT).sram_trim.rpt]]]
close $channel

# Repair slew and load, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report timing and the clock targets
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_clock_targets $::env(FLOW_OUT).clock.rpt
puts [read [set channel [open $::env(FLOW_OUT).clock.rpt]]]
close $channel

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
