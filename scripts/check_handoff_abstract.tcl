# Abstract of the hand-off against the final layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Set the targets of the specification
set spec_notch_width_share 0.40
set spec_notch_height_share 0.45
set spec_pin_groups {
    coef {west {coef_*} 77}
    req {notch_west {req_*} 18}
    res {notch_south {res_*} 51}
    south {south {clk rst_n scan_*} 19}
}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}
proc give_up {reason} {
    puts "check_handoff_abstract: FAIL, $reason"
    exit 1
}

foreach variable {CHECK_LEF CHECK_DEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        give_up "no readable $variable"
    }
}

# Read the final layout, then the abstract as a library of its own
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
puts "check_handoff_abstract: layout [file normalize $::env(CHECK_DEF)]"
if {[catch {read_lef $::env(CHECK_LEF)} message]} {
    give_up "the abstract does not read: $message"
}
puts "check_handoff_abstract: abstract [file normalize $::env(CHECK_LEF)]"

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster iqt]
if {$master eq "NULL"} {
    give_up "the abstract has no macro iqt"
}
proc um {value} {
    global dbu
    format %g [expr {$value / $dbu}]
}

# Compare SIZE with the die
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
verdict "size is the bounding box" [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == $width && [$master getHeight] == $height}] \
    "SIZE [um [$master getWidth]] BY [um [$master getHeight]], die [um $width] x [um $height] um"

# Locate the notch from the specification
set notch_left [expr {round((1.0 - $spec_notch_width_share) * $width)}]
set notch_bottom [expr {round((1.0 - $spec_notch_height_share) * $height)}]
puts "check_handoff_abstract: notch from ([um $notch_left], [um $notch_bottom]) to ([um $width], [um $height]) um"
proc in_notch {x0 y0 x1 y1} {
    global notch_left notch_bottom width height
    expr {$x1 > $notch_left && $x0 < $width && $y1 > $notch_bottom && $y0 < $height}
}

# Compare every pin's shapes with the final layout
proc shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}
proc shapes_of_mterm {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] [shapes_of_mterm $mterm]
}
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
    dict set layout_pins [$bterm getName] [shapes_of_bterm $bterm]
}
set missing {}
set moved {}
foreach name [lsort [dict keys $layout_pins]] {
    if {![dict exists $abstract_pins $name]} {
        lappend missing $name
    } elseif {[dict get $abstract_pins $name] ne [dict get $layout_pins $name]} {
        lappend moved $name
        if {[llength $moved] <= 3} {
            puts "     $name in the layout: [lrange [dict get $layout_pins $name] 0 1]"
            puts "     $name in the abstract: [lrange [dict get $abstract_pins $name] 0 1]"
        }
    }
}
set extra [lmap name [dict keys $abstract_pins] { if {[dict exists $layout_pins $name]} continue; set name }]
set faults {}
foreach {label names} [list missing $missing "other shapes" $moved extra $extra] {
    if {[llength $names]} {
        lappend faults "$label [llength $names]: [lrange $names 0 3]"
    }
}
verdict "pins as in the layout" [expr {[dict size $layout_pins] > 0 && ![llength $faults]}] \
    "[dict size $abstract_pins] in the abstract, [dict size $layout_pins] in the layout, [expr {[llength $faults] ? [join $faults {; }] : "same layers and shapes"}]"

# Check the edge of every signal pin
# A pin touches its edge and runs along it inside the edge's own span.
proc on_edge {edge x0 y0 x1 y1} {
    global notch_left notch_bottom width height
    switch $edge {
        west { expr {$x0 == 0 && $y0 >= 0 && $y1 <= $height} }
        south { expr {$y0 == 0 && $x0 >= 0 && $x1 <= $width} }
        notch_west { expr {$x1 == $notch_left && $y0 >= $notch_bottom && $y1 <= $height} }
        notch_south { expr {$y1 == $notch_bottom && $x0 >= $notch_left && $x1 <= $width} }
    }
}
set grouped {}
foreach {group spec} $spec_pin_groups {
    lassign $spec edge patterns count
    set names {}
    foreach name [dict keys $abstract_pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    set off {}
    foreach name $names {
        set shapes [dict get $abstract_pins $name]
        set ok [llength $shapes]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {![on_edge $edge $x0 $y0 $x1 $y1]} {
                set ok 0
            }
        }
        if {!$ok} {
            lappend off $name
        }
    }
    set grouped [concat $grouped $names]
    verdict "pins: $group on $edge" [expr {[llength $names] == $count && ![llength $off]}] \
        "[llength $names] pins of $count, off the edge: [expr {[llength $off] ? [lrange $off 0 5] : "none"}]"
}
set supplies {}
set ungrouped {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
    } elseif {$name ni $grouped} {
        lappend ungrouped $name
    }
}
verdict "pins: no other signals" [expr {![llength $ungrouped]}] "outside the groups: [expr {[llength $ungrouped] ? $ungrouped : "none"}]"

# Keep every pin shape out of the notch
set intruding {}
dict for {name shapes} $abstract_pins {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[in_notch $x0 $y0 $x1 $y1]} {
            lappend intruding $name
            break
        }
    }
}
verdict "pins: none in the notch" [expr {![llength $intruding]}] \
    "reaching into it: [expr {[llength $intruding] ? [lrange $intruding 0 5] : "none"}], supplies [join $supplies {, }] included"

# Find the routing layers that the layout uses
# The wires are taken from the DEF's text, because the open tool's Tcl has no wire iterator.
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set used [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    foreach keyword {ROUTED NEW FIXED COVER} {
        if {[string first "$keyword $name " $text] >= 0} {
            dict set used $name 1
            break
        }
    }
}
unset text
dict for {name shapes} $layout_pins {
    foreach shape $shapes {
        dict set used [lindex $shape 0] 1
    }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $used [$layer getName]]} {
        lappend routing_layers [$layer getName]
    }
}
puts "check_handoff_abstract: the layout uses [join $routing_layers {, }]"

# Check that the obstructions cover the L on each of those layers
# The covered area is cut at every rectangle edge, and each piece of the L must lie inside
# some obstruction of the layer.
set obstructions [dict create]
set open_notch {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend open_notch $layer
    }
}
set l_shape [list [list 0 0 $width $notch_bottom] [list 0 $notch_bottom $notch_left $height]]
proc covers {rects targets} {
    set xs {}
    set ys {}
    foreach rect [concat $rects $targets] {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach target $targets {
        lassign $target tx0 ty0 tx1 ty1
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            if {$x <= $tx0 || $x >= $tx1} continue
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
                if {$y <= $ty0 || $y >= $ty1} continue
                set inside 0
                foreach rect $rects {
                    lassign $rect x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    return [format "(%g, %g)" [um $x] [um $y]]
                }
            }
        }
    }
    return ""
}
set uncovered {}
foreach layer $routing_layers {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set hole [covers $rects $l_shape]
    if {$hole ne ""} {
        lappend uncovered "$layer at $hole"
    }
}
verdict "obstructions cover the L" [expr {[llength $routing_layers] > 0 && ![llength $uncovered]}] \
    "[llength $routing_layers] layers, open: [expr {[llength $uncovered] ? [join $uncovered {, }] : "none"}]"
verdict "obstructions leave the notch" [expr {![llength $open_notch]}] \
    "layers with an obstruction in the notch: [expr {[llength $open_notch] ? [lsort -unique $open_notch] : "none"}]"

if {$failures} {
    puts "check_handoff_abstract: FAIL, $failures checks missed"
    exit 1
}
puts "check_handoff_abstract: PASS"
