# Spare cell islands

# Give the cells of one island row by row, each as {role master}
# Two rows hold one gate of each type and a tie cell, 1.6 um long, and an island stacks two such
# pairs, tie-low below and tie-high above, so that a spare of each type lies within about a micron
# of the island's middle. Rows of spare flops go on top, two flops a row, with the clock gate of
# the island's group where the island hosts it.
proc spare_island_rows {vt flops gate} {
    global spare_row_gates spare_flop_cell spare_clock_gate_cell
    set rows {}
    foreach tie {TIELOx1 TIEHIx1} {
        foreach half $spare_row_gates {
            set row {}
            if {$half eq [lindex $spare_row_gates 0]} {
                lappend row [list tie ${tie}_ASAP7_75t_$vt]
            }
            foreach cell $half {
                lappend row [list gate ${cell}_ASAP7_75t_$vt]
            }
            lappend rows $row
        }
    }
    set sequential {}
    for {set flop 0} {$flop < $flops} {incr flop} {
        lappend sequential [list flop ${spare_flop_cell}_ASAP7_75t_L]
    }
    if {$gate} {
        lappend sequential [list clock_gate ${spare_clock_gate_cell}_ASAP7_75t_L]
    }
    for {set first 0} {$first < [llength $sequential]} {incr first 2} {
        lappend rows [lrange $sequential $first [expr {$first + 1}]]
    }
    return $rows
}

# Give an island's width in database units, the widest of its rows
proc spare_island_width {rows} {
    set db [ord::get_db]
    set width 0
    foreach row $rows {
        set row_width 0
        foreach cell $row {
            incr row_width [[$db findMaster [lindex $cell 1]] getWidth]
        }
        set width [expr {max($width, $row_width)}]
    }
    return $width
}

# Collect the rows of the standard-cell region by their lower edge, and the fixed cells in them
# The floorplan cut the rows at the notch and around every macro and its halo, so the rows are the
# region where standard cells may stand.
proc spare_region {} {
    global spare_rows spare_row_pitch spare_row_bottom spare_fixed spare_site_width
    set block [ord::get_db_block]
    array unset spare_rows
    array unset spare_fixed
    set spare_row_bottom ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spare_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
        set spare_site_width [[$row getSite] getWidth]
        set spare_row_pitch [[$row getSite] getHeight]
        if {$spare_row_bottom eq "" || [$box yMin] < $spare_row_bottom} {
            set spare_row_bottom [$box yMin]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
        set box [$inst getBBox]
        lappend spare_fixed([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

# Tell whether an island of this width and row count fits with its lower left corner here
proc spare_fits {x y width row_count} {
    global spare_rows spare_fixed spare_row_pitch spare_boxes spare_island_gap
    for {set row 0} {$row < $row_count} {incr row} {
        set row_y [expr {$y + $row * $spare_row_pitch}]
        if {![info exists spare_rows($row_y)]} {
            return 0
        }
        set inside 0
        foreach piece $spare_rows($row_y) {
            lassign $piece low high
            if {$x >= $low && $x + $width <= $high} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
        if {[info exists spare_fixed($row_y)]} {
            foreach piece $spare_fixed($row_y) {
                lassign $piece low high
                if {$x < $high && $x + $width > $low} {
                    return 0
                }
            }
        }
    }
    set top [expr {$y + $row_count * $spare_row_pitch}]
    foreach box $spare_boxes {
        lassign $box low_x low_y high_x high_y
        if {$x < $high_x + $spare_island_gap && $x + $width + $spare_island_gap > $low_x && $y < $high_y && $top > $low_y} {
            return 0
        }
    }
    return 1
}

# Find the free place nearest to a wanted island centre, within a reach, or give nothing
proc spare_find_place {centre_x centre_y width row_count reach} {
    global spare_row_pitch spare_row_bottom spare_site_width
    set height [expr {$row_count * $spare_row_pitch}]
    set candidates {}
    set row_reach [expr {int(ceil(double($reach) / $spare_row_pitch))}]
    set site_reach [expr {int(ceil(double($reach) / $spare_site_width))}]
    set first_row [expr {int(round(double($centre_y - $height / 2 - $spare_row_bottom) / $spare_row_pitch))}]
    set first_site [expr {int(round(double($centre_x - $width / 2) / $spare_site_width))}]
    for {set row [expr {$first_row - $row_reach}]} {$row <= $first_row + $row_reach} {incr row} {
        set y [expr {$spare_row_bottom + $row * $spare_row_pitch}]
        set dy [expr {$y + $height / 2.0 - $centre_y}]
        if {abs($dy) > $reach} continue
        for {set site [expr {$first_site - $site_reach}]} {$site <= $first_site + $site_reach} {incr site} {
            set x [expr {$site * $spare_site_width}]
            set dx [expr {$x + $width / 2.0 - $centre_x}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance $x $y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[spare_fits $x $y $width $row_count]} {
            return [list $x $y]
        }
    }
    return ""
}

# Choose island centres so that every target lies within a radius of one
# Each round takes the uncovered target with the most uncovered targets within the radius. Targets
# are sorted into buckets of the radius's size, so that a count reads nine buckets.
proc spare_cover {targets radius covered_centres} {
    set left {}
    foreach target $targets {
        lassign $target x y
        set near 0
        foreach centre $covered_centres {
            if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $target
        }
    }
    set centres {}
    while {[llength $left]} {
        array unset bucket
        foreach target $left {
            lassign $target x y
            lappend bucket([expr {int(floor($x / $radius))}],[expr {int(floor($y / $radius))}]) $target
        }
        set best ""
        set best_count -1
        foreach target $left {
            lassign $target x y
            set bucket_x [expr {int(floor($x / $radius))}]
            set bucket_y [expr {int(floor($y / $radius))}]
            set count 0
            for {set i -1} {$i <= 1} {incr i} {
                for {set j -1} {$j <= 1} {incr j} {
                    set key [expr {$bucket_x + $i}],[expr {$bucket_y + $j}]
                    if {![info exists bucket($key)]} continue
                    foreach other $bucket($key) {
                        if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $radius} {
                            incr count
                        }
                    }
                }
            }
            if {$count > $best_count} {
                set best $target
                set best_count $count
            }
        }
        lassign $best best_x best_y
        set centre_x 0.0
        set centre_y 0.0
        set near {}
        set rest {}
        foreach target $left {
            if {hypot([lindex $target 0] - $best_x, [lindex $target 1] - $best_y) <= $radius} {
                lappend near $target
            } else {
                lappend rest $target
            }
        }
        foreach target $near {
            set centre_x [expr {$centre_x + [lindex $target 0]}]
            set centre_y [expr {$centre_y + [lindex $target 1]}]
        }
        set centre_x [expr {$centre_x / [llength $near]}]
        set centre_y [expr {$centre_y / [llength $near]}]

        # Take the mean of the covered targets where it keeps them all within the radius
        foreach target $near {
            if {hypot([lindex $target 0] - $centre_x, [lindex $target 1] - $centre_y) > $radius} {
                set centre_x $best_x
                set centre_y $best_y
                break
            }
        }
        lappend centres [list $centre_x $centre_y]
        set left $rest
    }
    return $centres
}

# Give the cells of the retire read cycle, by name
# These are the registers that end each stage of the file, and the cells on the worst path into
# each of them from the register that launches it, or on the worst few where paths are given. Launching registers belong to the stage before,
# or to the coverage maps and banks, whose places the cycle does not set.
proc spare_retire_cells {stages_file {paths 1}} {
    global spare_retire_stages
    set cells [dict create]
    set channel [open $stages_file]
    set stage_lines [split [read $channel] \n]
    close $channel
    foreach line $stage_lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line label to from
        if {$label ni $spare_retire_stages} continue
        set to_pins {}
        foreach pattern $to {
            set found [get_pins -quiet $pattern]
            if {![llength $found]} {
                set found [get_ports -quiet $pattern]
            }
            if {![llength $found]} {
                error "spare: stage $label: $pattern matches nothing"
            }
            lappend to_pins {*}$found
        }
        set options [list -to $to_pins]
        if {[llength $from]} {
            lappend options -from [get_pins $from]
        }
        set count 0
        foreach path_end [sta::find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count $paths] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]) && [get_property $pin direction] eq "output"} break
                if {![[$inst getMaster] isBlock]} {
                    dict set cells [$inst getName] $inst
                    incr count
                }
            }
        }
        puts "spare: stage $label, $count cells on its paths"
    }
    if {![dict size $cells]} {
        error "spare: no cell on the retire read cycle"
    }
    return $cells
}

# Give the port registers by edge: the notch's request and residual ports, the west edge's
# coefficient ports and the reset on the south edge
proc spare_port_cells {} {
    set block [ord::get_db_block]
    set cells [dict create notch {} west {} south {}]
    dict for {port pins} [port_registers -by_port] {
        set side [expr {[string match coef_* $port] ? "west" : ([string match rst_n $port] ? "south" : "notch")}]
        foreach pin $pins {
            dict lappend cells $side [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        }
    }
    return $cells
}

# Give the middles of the spare gates in microns, by type
proc spare_gate_places {} {
    global spare_gate_types
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set types [lmap type $spare_gate_types { string tolower $type }]
    set places [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set type [string tolower [regsub {(xp?[0-9]+)?_ASAP7.*$} [[$inst getMaster] getName] ""]]
        if {$type ni $types} continue
        set box [$inst getBBox]
        dict lappend places $type [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $places
}

# Give the cells, each as {name x y} in microns, that lie farther than a distance from a spare gate
# of some type
proc spare_uncovered {cells distance} {
    global spare_gate_types
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set places [spare_gate_places]
    set far {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach type $spare_gate_types {
            set nearest Inf
            foreach place [dict get $places [string tolower $type]] {
                set nearest [expr {min($nearest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
            }
            if {$nearest > $distance} {
                lappend far [list [$inst getName] $x $y]
                break
            }
        }
    }
    return $far
}

# Make an island of spare gates and ties from its lower left corner, and keep repair off it
# Gate inputs take the tie cell of their pair of rows, as in the islands of the spare cell stage.
proc spare_make_gates {name vt x y} {
    global spare_row_pitch
    set db [ord::get_db]
    set block [ord::get_db_block]
    set row_y $y
    set tie_net ""
    set type_index [dict create]
    set kept {}
    set tie_nets {}
    foreach row [spare_island_rows $vt 0 0] {
        set orient ""
        foreach site_row [$block getRows] {
            if {[[$site_row getBBox] yMin] == $row_y} {
                set orient [$site_row getOrient]
                break
            }
        }
        if {$orient eq ""} {
            error "spare: no row at $row_y for $name"
        }
        set cell_x $x
        foreach cell $row {
            lassign $cell role master_name
            set master [$db findMaster $master_name]
            set type [string tolower [regsub {(xp?[0-9]+)?_ASAP7.*$} $master_name ""]]
            dict incr type_index $type
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name $type [expr {[dict get $type_index $type] - 1}]]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend kept $inst
            set cell_x [expr {$cell_x + [$master getWidth]}]
            if {$role eq "tie"} {
                set tie_net [odb::dbNet_create $block [format "%s_%s_%d_net" $name $type [expr {[dict get $type_index $type] - 1}]]]
                [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $tie_net
                lappend tie_nets $tie_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        set row_y [expr {$row_y + $spare_row_pitch}]
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
}
