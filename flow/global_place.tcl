# Global placement and the spare cell sites

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spare_islands.tcl]
source [file join [file dirname [info script]] .. constraints port_registers.tcl]

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Place for timing, with the power grid and macros fixed
global_placement -timing_driven -density $place_density

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the targets of the control islands: the cells of the retire read cycle, the port
# registers by edge, and the intake's and descriptors' control logic
set stages_file [file join [file dirname [info script]] .. scripts retire_read_cycle.stages]
proc microns {insts} {
    global dbu
    lmap inst $insts {
        lassign [centre $inst] x y
        list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
}
proc control_targets {} {
    global stages_file spare_decode_patterns spare_control_radius spare_decode_radius spare_retire_paths dbu
    estimate_parasitics -placement
    set ports [spare_port_cells]
    set decode {}
    foreach pattern $spare_decode_patterns {
        set found [lmap inst [[ord::get_db_block] getInsts] { if {[string match $pattern [$inst getName]]} { set inst } else continue }]
        if {![llength $found]} {
            error "global_place: spare target $pattern matches no cell"
        }
        lappend decode {*}$found
    }

    # Take the request pins too, where placement will put the request's port buffers
    set request_pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match req_* [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend request_pins [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    set retire [dict values [spare_retire_cells $stages_file $spare_retire_paths]]
    return [list \
        [list retire $retire [concat [microns $retire] $request_pins] $spare_control_radius] \
        [list notch [dict get $ports notch] [microns [dict get $ports notch]] $spare_control_radius] \
        [list west [dict get $ports west] [microns [dict get $ports west]] $spare_control_radius] \
        [list south [dict get $ports south] [microns [dict get $ports south]] $spare_control_radius] \
        [list decode $decode [microns $decode] $spare_decode_radius]]
}

# Cover the retire read cycle and the port registers closely, and the control logic less so
set islands {}
set centres {}
set west_ports {}
set target_cells {}
foreach group [control_targets] {
    lassign $group tag cells targets radius
    lappend target_cells {*}$cells
    if {$tag eq "west"} {
        set west_ports $targets
    }
    set found [spare_cover $targets $radius $centres]
    foreach centre $found {
        lappend islands [list $tag {*}$centre]
    }
    lappend centres {*}$found
    puts [format "spare: %d %s targets, %d islands within %.1f um" [llength $targets] $tag [llength $found] $radius]
}

# Give the island centres on a grid of the standard-cell region, where no control island is near
spare_region
set boxes {}
set die [$block getDieArea]
set pitch_dbu [expr {round($spare_grid_pitch * $dbu)}]
for {set y [expr {[$die yMin] + $pitch_dbu / 2}]} {$y < [$die yMax]} {incr y $pitch_dbu} {
    for {set x [expr {[$die xMin] + $pitch_dbu / 2}]} {$x < [$die xMax]} {incr x $pitch_dbu} {
        set near 0
        foreach centre $centres {
            if {hypot([lindex $centre 0] - $x / double($dbu), [lindex $centre 1] - $y / double($dbu)) < $spare_grid_pitch / 2} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend islands [list grid [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            lappend centres [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}

# Give the spare flops to islands: ungated ones nearest the notch corner and the coefficient
# ports, gated ones at the intake, the descriptors and retire
set notch_corner [list [expr {(1.0 - $notch_width_share) * $block_width}] [expr {(1.0 - $notch_height_share) * $block_height}]]
set west_middle [list [expr {[tcl::mathop::+ {*}[lmap p $west_ports { lindex $p 0 }]] / [llength $west_ports]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $west_ports { lindex $p 1 }]] / [llength $west_ports]}]]
set flops [lrepeat [llength $islands] 0]
set groups [lrepeat [llength $islands] -]
foreach {tag middle} [list notch $notch_corner west $west_middle] {
    set ranked {}
    set index 0
    foreach island $islands {
        if {[lindex $island 0] eq $tag} {
            lappend ranked [list $index [expr {hypot([lindex $island 1] - [lindex $middle 0], [lindex $island 2] - [lindex $middle 1])}]]
        }
        incr index
    }
    set given 0
    foreach item [lsort -real -index 1 $ranked] {
        if {$given >= $spare_port_flops} break
        lset flops [lindex $item 0] $spare_port_flops_per_island
        incr given $spare_port_flops_per_island
    }
    puts "spare: $given ungated flops at the $tag port registers"
}
set gated_islands {}
set index 0
foreach island $islands {
    if {[lindex $island 0] in {decode retire}} {
        lappend gated_islands [list $index [lindex $island 1] [lindex $island 2]]
    }
    incr index
}
set gated_islands [lrange [lsort -real -index 1 $gated_islands] 0 [expr {$spare_gated_flops / $spare_gated_flops_per_island - 1}]]

# Group the islands with gated flops under spare clock gates, each the first island of a group
# and its nearest neighbours within reach
set gate_hosts {}
set group 0
while {[llength $gated_islands]} {
    lassign [lindex $gated_islands 0] first first_x first_y
    set members [list [lindex $gated_islands 0]]
    set rest [lrange $gated_islands 1 end]
    set ranked [lsort -real -index 3 [lmap item $rest {
        list {*}$item [expr {hypot([lindex $item 1] - $first_x, [lindex $item 2] - $first_y)}]
    }]]
    set rest {}
    foreach item $ranked {
        if {[llength $members] < $spare_islands_per_gate && [lindex $item 3] <= $spare_gate_reach} {
            lappend members [lrange $item 0 2]
        } else {
            lappend rest [lrange $item 0 2]
        }
    }
    set gated_islands [lsort -real -index 1 $rest]
    foreach member $members {
        lset flops [lindex $member 0] $spare_gated_flops_per_island
        lset groups [lindex $member 0] $group
    }
    lappend gate_hosts $first
    incr group
}
puts "spare: $group spare clock gates"

# Find a free place for each island, nearest its centre
# An island that finds no place within reach is left out, and the grid pass below covers its area.
set plan {}
set spare_boxes {}
set index 0
set counts [dict create]
foreach island $islands {
    lassign $island tag x y
    set vt [expr {$tag eq "retire" ? "SL" : "L"}]
    set rows [spare_island_rows $vt [lindex $flops $index] [expr {$index in $gate_hosts}]]
    set width [spare_island_width $rows]
    set reach [expr {$tag eq "grid" ? $spare_grid_pitch / 3 : $spare_control_radius}]
    set place [spare_find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width [llength $rows] [expr {round($reach * $dbu)}]]

    # Let a control island go farther rather than not at all, since its flops may host a gate
    if {$place eq "" && $tag ne "grid"} {
        set place [spare_find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width [llength $rows] [expr {round(3 * $reach * $dbu)}]]
    }
    if {$place eq "" && [lindex $flops $index]} {
        error "spare: no place for a $tag island with flops near ([format %.1f $x], [format %.1f $y])"
    }
    if {$place eq ""} {
        puts "spare: no place for a $tag island near ([format %.1f $x], [format %.1f $y])"
        incr index
        continue
    }
    lassign $place left bottom
    dict incr counts $tag
    set name [format "spare_%s_%03d" $tag [dict get $counts $tag]]
    lappend plan [list $name $tag $vt [lindex $flops $index] [expr {$index in $gate_hosts}] [lindex $groups $index] $left $bottom]
    lappend spare_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength $rows] * $spare_row_pitch}]]
    incr index
}

# Cover the rest of the standard-cell region: sample every row and add islands where a sample is
# farther than the grid radius from every island
proc island_middles {} {
    global spare_boxes dbu
    lmap box $spare_boxes {
        lassign $box low_x low_y high_x high_y
        list [expr {($low_x + $high_x) / 2.0 / $dbu}] [expr {($low_y + $high_y) / 2.0 / $dbu}]
    }
}
set samples {}
set step [expr {round($spare_sample_step * $dbu)}]
foreach row_y [lsort -integer [array names spare_rows]] {
    foreach piece $spare_rows($row_y) {
        lassign $piece low high
        for {set x $low} {$x <= $high} {incr x $step} {
            lappend samples [list [expr {$x / double($dbu)}] [expr {($row_y + $spare_row_pitch / 2) / double($dbu)}]]
        }
    }
}
for {set round 0} {$round < 3} {incr round} {
    set found [spare_cover $samples $spare_grid_radius [island_middles]]
    if {![llength $found]} break
    foreach centre $found {
        lassign $centre x y
        set rows [spare_island_rows L 0 0]
        set width [spare_island_width $rows]
        set place [spare_find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width [llength $rows] \
            [expr {round($spare_grid_radius / 2 * $dbu)}]]
        if {$place eq ""} continue
        lassign $place left bottom
        dict incr counts grid
        lappend plan [list [format "spare_grid_%03d" [dict get $counts grid]] grid L 0 0 - $left $bottom]
        lappend spare_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength $rows] * $spare_row_pitch}]]
    }
    puts "spare: round [expr {$round + 1}] of the grid cover added [llength $found] islands"
}
# Hold the targets in place, but those under an island site, while placement goes on around them
# Without this, placement moved the targets as it went on around the blockages, and a third of
# them left the reach of their islands in each round.
proc hold_targets {cells} {
    global spare_boxes
    set held {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set under 0
        foreach site $spare_boxes {
            lassign $site low_x low_y high_x high_y
            if {[$box xMin] < $high_x && [$box xMax] > $low_x && [$box yMin] < $high_y && [$box yMax] > $low_y} {
                set under 1
                break
            }
        }
        if {!$under} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

# Keep the island sites free while the placement goes on from where it stands
# The targets are found again after it, and islands added for any that moved out of reach.
foreach box $spare_boxes {
    odb::dbBlockage_create $block {*}$box
}
set held [hold_targets $target_cells]
puts "spare: [llength $held] targets held in place"
global_placement -incremental -timing_driven -density $place_density
for {set round 1} {$round <= $spare_place_rounds} {incr round} {
    set added 0
    set target_cells {}
    foreach group [control_targets] {
        lassign $group tag cells targets radius
        lappend target_cells {*}$cells
        foreach centre [spare_cover $targets $radius [island_middles]] {
            lassign $centre x y
            set vt [expr {$tag eq "retire" ? "SL" : "L"}]
            set rows [spare_island_rows $vt 0 0]
            set width [spare_island_width $rows]
            set place [spare_find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width [llength $rows] \
                [expr {round(3 * $radius * $dbu)}]]
            if {$place eq ""} {
                puts "spare: no place for a $tag island near ([format %.1f $x], [format %.1f $y])"
                continue
            }
            lassign $place left bottom
            dict incr counts $tag
            lappend plan [list [format "spare_%s_%03d" $tag [dict get $counts $tag]] $tag $vt 0 0 - $left $bottom]
            set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength $rows] * $spare_row_pitch}]]
            lappend spare_boxes $box
            odb::dbBlockage_create $block {*}$box
            incr added
        }
    }
    puts "spare: round $round of placement added $added islands"
    if {!$added} break
    lappend held {*}[hold_targets $target_cells]
    global_placement -incremental -timing_driven -density $place_density
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
dict for {tag count} $counts {
    puts "spare: $count $tag islands"
}

# Write the islands for the spare cell stage, one a line
set channel [open $::env(FLOW_OUT).spares w]
puts $channel "# island tag vt flops gate_host group x_dbu y_dbu"
foreach item $plan {
    puts $channel [join $item " "]
}
close $channel

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
