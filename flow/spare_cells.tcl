# Spare cells

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spare_islands.tcl]

read_db $::env(FLOW_IN).odb

set db [ord::get_db]
set block [ord::get_db_block]

# Read the islands that global placement kept free
set islands {}
set channel [open $::env(FLOW_IN).spares]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend islands $line
}
close $channel
if {![llength $islands]} {
    error "spare: no islands in $::env(FLOW_IN).spares"
}

# Remove the placement blockages over the island sites
# The notch's blockage stays: it is the only one that no island matches.
spare_region
set sites [dict create]
foreach island $islands {
    lassign $island name tag vt flops gate_host group x y
    set rows [spare_island_rows $vt $flops $gate_host]
    set width [spare_island_width $rows]
    dict set sites "$x $y [expr {$x + $width}] [expr {$y + [llength $rows] * $spare_row_pitch}]" $name
}
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[dict exists $sites "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != [llength $islands]} {
    error "spare: $removed blockages match the [llength $islands] islands"
}

# Find the clock and scan enable nets
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    error "spare: no net on clk or scan_en"
}

# Find the row orientation at a height
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "spare: no row at $y"
}


# Make each island's cells, row by row from its lower left corner
# Gate inputs take the tie cell of their pair of rows, flops' data inputs and clock gates' enables
# the tie-low cell. A flop's output gets a net of its own, which chain stitching takes. Gates and ties
# are dont_touch. Flops and clock gates are not, since the tree builder must reach their clocks and
# the port buffer and tree of scan_en must reach their scan and test enables.
set gate_clocks [dict create]
set tie_nets {}
set kept {}
set group_flops [dict create]
set counts [dict create]
foreach island $islands {
    lassign $island name tag vt flops gate_host group x y
    set rows [spare_island_rows $vt $flops $gate_host]
    set row_y $y
    set tie_low ""
    set tie_net ""
    set flop_index 0
    set type_index [dict create]
    foreach row $rows {
        set orient [row_orient $row_y]
        set cell_x $x
        foreach cell $row {
            lassign $cell role master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare: no cell $master_name"
            }
            set type [string tolower [regsub {(xp?[0-9]+)?_ASAP7.*$} $master_name ""]]
            dict incr type_index $type
            set inst_name [format "%s_%s_%d" $name $type [expr {[dict get $type_index $type] - 1}]]
            if {$role eq "flop"} {
                set inst_name [format "%s_flop_%d" $name $flop_index]
                incr flop_index
            }
            if {$role eq "clock_gate"} {
                set inst_name [format "spare_clock_gate_%02d" $group]
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [$master getWidth]}]
            dict incr counts $role

            switch $role {
                tie {
                    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
                    set tie_net [odb::dbNet_create $block [format "%s_%s" $inst_name net]]
                    lappend tie_nets $tie_net
                    $output connect $tie_net
                    if {[string match TIELO* $master_name]} {
                        set tie_low $tie_net
                    }
                    lappend kept $inst
                }
                gate {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    lappend kept $inst
                }
                flop {
                    [$inst findITerm D] connect $tie_low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${inst_name}_qn]
                    if {$group eq "-"} {
                        [$inst findITerm CLK] connect $clock
                    } else {
                        dict lappend group_flops $group $inst
                    }
                }
                clock_gate {
                    [$inst findITerm ENA] connect $tie_low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock
                    dict set gate_clocks $group $inst
                }
            }
        }
        set row_y [expr {$row_y + $spare_row_pitch}]
    }
}

# Clock each group's flops from its spare clock gate
dict for {group flops} $group_flops {
    if {![dict exists $gate_clocks $group]} {
        error "spare: flop group $group has no clock gate"
    }
    set gated_clock [odb::dbNet_create $block [format "spare_clock_gate_%02d_gclk" $group]]
    [[dict get $gate_clocks $group] findITerm GCLK] connect $gated_clock
    foreach flop $flops {
        [$flop findITerm CLK] connect $gated_clock
    }
}

# Keep repair off the gates, ties, clock gates and tie nets
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

global_connect
puts [format "spare: %d islands, %d gates, %d tie cells, %d flops, %d clock gates" [llength $islands] \
    [dict get $counts gate] [dict get $counts tie] [dict get $counts flop] [dict get $counts clock_gate]]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
