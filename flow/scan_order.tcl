# Scan chain order by clock branch

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb

set block [ord::get_db_block]

# Follow a net to the scan input it feeds, through the buffers, delay cells and inverter pairs that repair put on it
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set found [next_scan_input [[lindex $outputs 0] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

# Count the links whose two flops hang on different clock nets
proc branch_changes {chain} {
    set changes 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {[clock_net [lindex $chain $i]] ne [clock_net [lindex $chain $i-1]]} {
            incr changes
        }
    }
    return $changes
}

# Trace each chain from its scan input port
# The chains were stitched by location before the tree. A link between flops on different clock
# nets sees the skew between their branches, which in shift mode at the fast corner cost a hold
# buffer or more on one link in five. The inner flops of each chain are put in order again, by
# clock net, so that most links join flops of one branch. The ends stay, since they are port
# registers in shift.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_order: no net on scan_in\[$chain\]"
    }
    set flops {}
    set net [$bterm getNet]
    while {[set scan_input [next_scan_input $net]] ne ""} {
        set flop [$scan_input getInst]
        if {$flop in $flops} {
            error "scan_order: chain $chain loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] < 3} {
        error "scan_order: chain $chain has [llength $flops] flops"
    }
    lappend chains $flops
}

# Order the inner flops of each chain
# The clock nets follow each other in the order of their flops' mean place in the old chain, which
# keeps the chain's path over the die. Within a net, each next flop is the nearest one left.
set total_before 0
set total_after 0
set new_chains {}
foreach chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set inner [lrange $chain 1 end-1]
    set groups [dict create]
    set positions [dict create]
    set index 0
    foreach flop $inner {
        set net [clock_net $flop]
        dict lappend groups $net $flop
        dict lappend positions $net $index
        incr index
    }
    set order [lsort -real -index 1 [lmap net [dict keys $groups] {
        set places [dict get $positions $net]
        list $net [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}]
    }]]
    set ordered [list $first]
    lassign [centre $first] x y
    foreach item $order {
        set left [dict get $groups [lindex $item 0]]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set i 0
            foreach flop $left {
                lassign [centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $flop
            lassign [centre $flop] x y
        }
    }
    lappend ordered $last
    incr total_before [branch_changes $chain]
    incr total_after [branch_changes $ordered]
    lappend new_chains $ordered
}

# Connect each inner flop and the last one to the output of the flop before it
# A scan input that leaves a repair buffer without loads takes the buffer out.
set removed 0
set chain_index 0
foreach chain $new_chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set scan_input [[lindex $chain $i] findITerm SI]
        set wanted [[[lindex $chain $i-1] findITerm QN] getNet]
        set old [$scan_input getNet]
        if {$old eq $wanted} continue
        $scan_input disconnect
        $scan_input connect $wanted
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lmap term [$old getITerms] { if {[$term isInputSignal]} { set term } else continue }]
            if {[llength $loads]} break
            set driver [$old getFirstOutput]
            if {$driver eq "NULL"} {
                odb::dbNet_destroy $old
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
            set above [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr removed
            set old $above
        }
    }
    puts "scan_order: chain $chain_index has [llength $chain] flops"
    incr chain_index
}
puts [format "scan_order: %d links between clock nets before, %d after, %d buffers removed" \
    $total_before $total_after $removed]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
