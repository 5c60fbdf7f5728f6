# SRAM pin access distance

# Return the distance, in database units, that a supply shape on a layer keeps from an SRAM
# signal pin, with its terms: the layer's spacing to a wide shape, the pad of the via that
# lands on the pin from the layer above, and the enclosure of that via's cut, rounded up to
# whole tracks of the layer. A strap at the bare wire spacing still leaves no room for that
# pad, and the router then reports spacing violations at the pin.
proc pin_access_distance {tech layer_name pin_layer_name} {
    set layer [$tech findLayer $layer_name]
    set pin_layer [$tech findLayer $pin_layer_name]
    set cut_layer [$pin_layer getUpperLayer]
    set access_layer [$cut_layer getUpperLayer]
    if {![$layer hasV55SpacingRules]} {
        error "$layer_name has no width spacing table"
    }

    # Take the largest spacing of the width table, that of the widest shapes
    set wide_spacing [tcl::mathfunc::max {*}[join [$layer getV55SpacingTable]]]

    # Find the default via from the pin layer to the one above
    set access_via ""
    foreach via [$tech getVias] {
        set layers [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
        if {$pin_layer_name in $layers && [$access_layer getName] in $layers && [$via isDefault]} {
            set access_via $via
            break
        }
    }
    if {$access_via eq ""} {
        error "no default via from $pin_layer_name to [$access_layer getName]"
    }

    # Measure its pad on the layer and the enclosure of its cut
    set pad 0
    foreach box [$access_via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            set pad [expr {max($pad, [$box getDX], [$box getDY])}]
        }
    }
    set enclosure 0
    foreach rule [$cut_layer getTechLayerCutEnclosureRules] {
        set enclosure [expr {max($enclosure, [$rule getFirstOverhang], [$rule getSecondOverhang])}]
    }
    if {$pad == 0 || $enclosure == 0} {
        error "no pad on $layer_name or no enclosure on [$cut_layer getName] for [$access_via getName]"
    }

    set pitch [$layer getPitch]
    set tracks [expr {($wide_spacing + $pad + $enclosure + $pitch - 1) / $pitch}]
    return [dict create layer $layer_name spacing $wide_spacing via [$access_via getName] pad $pad \
        enclosure $enclosure pitch $pitch tracks $tracks distance [expr {$tracks * $pitch}]]
}

# Print the terms of a distance in microns
proc print_pin_access_distance {terms dbu} {
    dict with terms {
        puts [format "pin access on %s: spacing %.3f + %s pad %.3f + enclosure %.3f, %d tracks of %.3f = %.3f um" \
            $layer [expr {$spacing / $dbu}] $via [expr {$pad / $dbu}] [expr {$enclosure / $dbu}] \
            $tracks [expr {$pitch / $dbu}] [expr {$distance / $dbu}]]
    }
}

# Return the access regions of every SRAM signal pin, grouped by macro, as a list of
# {instance bounds regions}, where each region is {pin layer xl yl xh yh} and the bounds
# enclose the macro's regions. Distances is a dictionary from layer to distance.
proc sram_access_regions {block distances} {
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set regions {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                set rect [lindex $geometry 1]
                dict for {layer distance} $distances {
                    lappend regions [list [[$iterm getMTerm] getName] $layer \
                        [expr {[$rect xMin] - $distance}] [expr {[$rect yMin] - $distance}] \
                        [expr {[$rect xMax] + $distance}] [expr {[$rect yMax] + $distance}]]
                }
            }
        }
        if {![llength $regions]} {
            continue
        }
        set bounds [list [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 2}]] \
            [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 3}]] \
            [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 4}]] \
            [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 5}]]]
        lappend macros [list [$inst getName] $bounds $regions]
    }
    return $macros
}

# Return the regions that a shape on a layer overlaps, each as {instance pin layer xl yl xh yh},
# on every layer for an empty layer name
proc access_region_hits {macros layer xl yl xh yh} {
    set hits {}
    foreach macro $macros {
        lassign $macro instance bounds regions
        lassign $bounds bxl byl bxh byh
        if {$xl >= $bxh || $xh <= $bxl || $yl >= $byh || $yh <= $byl} {
            continue
        }
        foreach region $regions {
            lassign $region pin region_layer rxl ryl rxh ryh
            if {($layer eq "" || $region_layer eq $layer) && $xl < $rxh && $xh > $rxl && $yl < $ryh && $yh > $ryl} {
                lappend hits [list $instance {*}$region]
            }
        }
    }
    return $hits
}
