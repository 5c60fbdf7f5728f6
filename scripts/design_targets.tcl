# Area, threshold and layer targets of a layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Set the targets of the specification
set spec_utilization 52.0
set spec_hold_share 10.0
set spec_slvt_share 28.0
set spec_top_signal_layer M7
set spec_top_supply_layer M9

# Name the cells that hold repair inserts, by the prefix that the repair gives them
set hold_prefix hold

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Read the layout
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
puts "design targets of [file normalize $source]"

# Find the L from the die and the placement blockage over the notch
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
set notch_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
        set width [expr {([$die xMax] - max([$box xMin], [$die xMin])) / $dbu}]
        set height [expr {([$die yMax] - max([$box yMin], [$die yMin])) / $dbu}]
        set notch_area [expr {max($notch_area, $width * $height)}]
    }
}
set l_area [expr {$die_area - $notch_area}]
verdict "notch blockage found" [expr {$notch_area > 0}] \
    [format "die %.2f x %.2f um, notch %.0f um2, L %.0f um2" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $notch_area $l_area]

# Sum the areas of cells, taps, macros, hold buffers and SLVT cells
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    if {[string match $hold_prefix* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
        dict incr hold_masters [$master getName]
    }
}

# Check utilization over the L
set utilization [expr {$l_area > 0 ? 100.0 * ($cell_area + $tap_area + $macro_area) / $l_area : 0.0}]
verdict "utilization over the L" [expr {$l_area > 0 && $utilization <= $spec_utilization}] \
    [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f um2), target at most %.1f%%" $utilization $cell_area $tap_area \
        $macro_area $spec_utilization]

# Check hold-buffer area against the share of cell area
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set masters [lmap {name count} [dict get [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]] { format "%s %d" $name $count }]
verdict "hold-buffer area" [expr {$cells > 0 && $hold_share <= $spec_hold_share}] \
    [format "%d cells named %s*, %.1f um2, %.2f%% of %.0f um2 of cells, limit %.0f%%" $hold_cells $hold_prefix $hold_area \
        $hold_share $cell_area $spec_hold_share]
if {[llength $masters]} {
    puts "     hold cells: [join [lrange $masters 0 5] {, }]"
}

# Check the SLVT share of the cells
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
verdict "SLVT share" [expr {$cells > 0 && $slvt_share <= $spec_slvt_share}] \
    [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt_cells $cells $slvt_share $spec_slvt_share]

# Find the layers of signal and supply wires
set signal_limit [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $spec_top_supply_layer] getRoutingLevel]
set signal_layers [dict create]
set supply_layers [dict create]
set signal_high 0
set routed_nets 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                dict incr supply_layers [[$shape getTechLayer] getName]
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set high 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        dict incr signal_layers [$layer getName]
        if {[$layer getRoutingLevel] > $signal_limit} {
            set high 1
        }
    }
    incr signal_high $high
}
proc by_level {layers} {
    set tech [ord::get_db_tech]
    lsort -command {apply {{a b} {
        set tech [ord::get_db_tech]
        expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}
    }}} [dict keys $layers]
}
set signal_names [by_level $signal_layers]
set supply_names [by_level $supply_layers]
set supply_high [lmap name $supply_names { if {[[$tech findLayer $name] getRoutingLevel] > $supply_limit} { set name } else continue }]

# Check the signal layers on a routed layout alone, since a placed one has no wires to check
verdict "signal layers" [expr {$routed_nets > 0 && $signal_high == 0}] \
    [expr {$routed_nets ? "$routed_nets routed nets on [join $signal_names {, }], $signal_high above $spec_top_signal_layer" \
        : "no routed signal nets to check"}]
verdict "supply layers" [expr {[llength $supply_names] && ![llength $supply_high]}] \
    "supply wires on [expr {[llength $supply_names] ? [join $supply_names {, }] : "no layer"}], top allowed $spec_top_supply_layer"

if {$failures} {
    puts "design_targets: FAIL, $failures checks missed"
    exit 1
}
puts "design_targets: PASS"
