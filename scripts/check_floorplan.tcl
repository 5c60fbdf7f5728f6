# Floorplan and scan check of a placed DEF

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Set the targets of the specification
# The outline is sized to the utilization target, which may then stray by the window as the
# netlist changes before the outline is frozen.
set spec_utilization 52.0
set spec_utilization_window 2.0
set spec_notch_width_share 0.40
set spec_notch_height_share 0.45
set spec_orientations {R0 MY MX R180}
set spec_channel 12.0
set spec_chains 8
set spec_top_signal_layer M7
set spec_clock_share 0.45
set spec_luma_reach 150.0

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
puts "checking [file normalize $::env(CHECK_DEF)]"

# Hold the flow settings to the targets
verdict "settings: notch" [expr {$notch_width_share == $spec_notch_width_share && $notch_height_share == $spec_notch_height_share}] \
    "notch $notch_width_share W by $notch_height_share H"
verdict "settings: utilization" [expr {$target_utilization == $spec_utilization}] "target $target_utilization%"
set extra_orientations [lmap orientation $allowed_orientations { if {$orientation in $spec_orientations} continue; set orientation }]
verdict "settings: orientations" [expr {![llength $extra_orientations]}] "$allowed_orientations"
verdict "settings: channels" [expr {$macro_channel >= $spec_channel}] "$macro_channel um between facing SRAMs"
verdict "settings: scan chains" [expr {$scan_chain_count == $spec_chains}] "$scan_chain_count chains"
set top_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
set spec_level [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
verdict "settings: signal layers" [expr {$top_level <= $spec_level}] "signals on $signal_min_layer to $signal_max_layer"

# Find the outline and the notch
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set notch_x [expr {(1.0 - $spec_notch_width_share) * $width}]
set notch_y [expr {(1.0 - $spec_notch_height_share) * $height}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline %.2f x %.2f um, notch from (%.2f, %.2f), L area %.0f um2" $width $height $notch_x $notch_y $l_area]

# Measure utilization over the L, with cells, taps and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set fitted [expr {sqrt(($cell_area + $macro_area) / ($spec_utilization / 100.0) / (1.0 - $spec_notch_width_share * $spec_notch_height_share))}]
verdict "utilization over the L" [expr {abs($utilization - $spec_utilization) <= $spec_utilization_window}] \
    [format "%.1f%% (cells and taps %.0f, macros %.0f um2); %.1f um square gives %.0f%%" $utilization $cell_area $macro_area $fitted $spec_utilization]

# Check the keep-outs over the notch
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
proc inside_notch {box} {
    global notch_box
    lassign $notch_box x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set intruders 0
foreach row [$block getRows] {
    if {[inside_notch [$row getBBox]]} {
        incr intruders
    }
}
foreach inst [$block getInsts] {
    if {[inside_notch [$inst getBBox]]} {
        incr intruders
    }
}
verdict "keep-out: notch rows, cells" [expr {$intruders == 0}] "$intruders rows or instances reach into the notch"

set clearance [expr {round(0.2 * $dbu)}]
proc covers {box} {
    global notch_box clearance
    lassign $notch_box x0 y0 x1 y1
    expr {[$box xMin] <= $x0 + $clearance && [$box yMin] <= $y0 + $clearance && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set covered_placement 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]]} {
        set covered_placement 1
    }
}
verdict "keep-out: notch placement" $covered_placement "placement blockage over the notch"
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers [$obstruction getBBox]]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
verdict "keep-out: notch routing" [expr {![llength $open_layers]}] "layers not blocked over the notch: [expr {[llength $open_layers] ? $open_layers : "none"}]"

# Check the keep-outs around macros
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set halo [expr {round($macro_halo * $dbu) - 1}]
set crowding 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
            [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
            incr crowding
            break
        }
    }
}
verdict "keep-out: macro halos" [expr {$crowding == 0}] "$crowding cells within $macro_halo um of a macro"

# Check macro orientations and the channels in front of their pins
# Each SRAM has its pins on its left edge in R0, so MY and R180 face them east.
set turned {}
set blocked {}
set channel [expr {round($spec_channel * $dbu)}]
foreach macro $macros {
    set orientation [$macro getOrient]
    if {$orientation ni $spec_orientations} {
        lappend turned "[$macro getName] $orientation"
        continue
    }
    set box [$macro getBBox]
    if {$orientation in {MY R180}} {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $front x0 y0 x1 y1
    set clear [expr {$x0 >= [$die xMin] && $x1 <= [$die xMax]}]
    if {$x1 > [lindex $notch_box 0] && $y1 > [lindex $notch_box 1]} {
        set clear 0
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
            set clear 0
        }
    }
    if {!$clear} {
        lappend blocked [$macro getName]
    }
}
verdict "macro orientations" [expr {![llength $turned]}] "[llength $macros] macros, outside R0 MY MX R180: [expr {[llength $turned] ? $turned : "none"}]"
verdict "macro pin channels" [expr {![llength $blocked]}] "pin edges without $spec_channel um free: [expr {[llength $blocked] ? $blocked : "none"}]"

# Check that the luma banks' read data pins lie within reach of the retire logic at the elbow
set farthest 0.0
set farthest_bank none
set banks 0
foreach macro $macros {
    if {![regexp {res_ram_\d_y\d} [$macro getName]]} continue
    incr banks
    foreach iterm [$macro getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set reach [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $notch_x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0 - $notch_y * $dbu)) / $dbu}]
        if {$reach > $farthest} {
            set farthest $reach
            set farthest_bank [$macro getName]
        }
    }
}
verdict "luma banks near the elbow" [expr {$banks == 8 && $farthest <= $spec_luma_reach}] \
    [format "%d luma banks, farthest read pin %.0f um from the elbow (%s)" $banks $farthest $farthest_bank]

# Check the side of every port
proc port_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc check_side {label pattern side low high} {
    global block dbu
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        incr count
        set box [port_box $name]
        if {![llength $box]} {
            lappend misplaced "$name unplaced"
            continue
        }
        lassign $box x0 y0 x1 y1
        lassign $side axis position
        set position [expr {round($position * $dbu)}]
        if {$axis eq "x"} {
            set on_edge [expr {$x0 == $position || $x1 == $position}]
            set along [expr {($y0 + $y1) / 2.0 / $dbu}]
        } else {
            set on_edge [expr {$y0 == $position || $y1 == $position}]
            set along [expr {($x0 + $x1) / 2.0 / $dbu}]
        }
        if {!$on_edge || $along < $low || $along > $high} {
            lappend misplaced $name
        }
    }
    verdict "pins: $label" [expr {$count > 0 && ![llength $misplaced]}] \
        "$count ports, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "none"}]"
}
check_side "coef_ west, mid-height" coef_* [list x 0] [expr {0.4 * $height}] [expr {0.6 * $height}]
check_side "req_ notch west edge" req_* [list x $notch_x] $notch_y [expr {$notch_y + 0.25 * ($height - $notch_y)}]
check_side "res_ notch south edge" res_* [list y $notch_y] $notch_x [expr {$notch_x + 0.25 * ($width - $notch_x)}]
check_side "clk near 0.45 W" clk [list y 0] [expr {($spec_clock_share - 0.05) * $width}] [expr {($spec_clock_share + 0.05) * $width}]
check_side "rst_n south" rst_n [list y 0] 0 $width
check_side "scan south" scan_* [list y 0] 0 $width

# Trace each scan chain from its scan input through the flops to its scan output
proc next_scan_input {net seen} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
                    set found [next_scan_input [$output getNet] [concat $seen [list [$output getNet]]]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
proc reaches_port {net name seen} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
                    if {[reaches_port [$output getNet] $name [concat $seen [list [$output getNet]]]]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain_flops
    }
}
set stitched 0
set lengths {}
set broken {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set visited [dict create]
    while {1} {
        if {[reaches_port $net "scan_out\[$chain\]" [list $net]] && $length > 0} {
            break
        }
        set flop [next_scan_input $net [list $net]]
        if {$flop eq "" || [dict exists $visited $flop]} {
            lappend broken "chain $chain stops after $length flops"
            break
        }
        dict set visited $flop 1
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$flop getName]"
            break
        }
    }
    lappend lengths $length
    incr stitched $length
}
verdict "scan chains" [expr {![llength $broken] && $stitched == $scan_flops && $plain_flops == 0}] \
    "lengths $lengths, $stitched of $scan_flops scan flops stitched, $plain_flops flops without scan[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"

# Check that signal wires and ports stay on M1 to M7
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $spec_level} {
            incr high_wires
        }
    }
}
set high_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [port_box [$bterm getName]]
    if {[llength $box] && [[$tech findLayer [lindex $box 4]] getRoutingLevel] > $spec_level} {
        lappend high_ports [$bterm getName]
    }
}
verdict "routing layers" [expr {$high_wires == 0 && ![llength $high_ports]}] \
    "$high_wires signal shapes and [llength $high_ports] ports above $spec_top_signal_layer"

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks missed"
    exit 1
}
puts "check_floorplan: PASS"
