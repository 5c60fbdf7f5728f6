# Power grid

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb

# Connect every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# It has rails on M1 and M2, a sparse M5 and M6 mesh, and M7 to M9 straps up to the block pins on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_mesh_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_mesh_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.5 -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6 at the cut pitches that keep the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the SRAM grid
# Its M5 straps cross the supply pins that run along each SRAM on M4, and join the M6 mesh.
# The grid's halo is half that of the rows, so that the core straps still reach the rails beside each SRAM.
set grid_halo [expr {0.5 * $macro_halo}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the grid out of the SRAM pins' access
# pdngen places the SRAM straps and the mesh's via stacks by pitch and offset alone, so a strap
# or via can land where the router needs the access via of an SRAM signal pin on M4 or M5. Vias
# with a pad in such a region are removed with the rest of their stack, and strap pieces in it
# are cut out of the strap, since pdngen has no keep-out around signal pins.
source [file join [file dirname [info script]] sram_pin_access.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set distances {}
foreach layer {M4 M5} {
    set terms [pin_access_distance $tech $layer M4]
    print_pin_access_distance $terms $dbu
    dict set distances $layer [dict get $terms distance]
}
set macros [sram_access_regions $block $distances]
puts "power grid: access regions of [llength $macros] SRAMs"

# Remove vias with a pad in a region, then the rest of their stack
set removed_vias 0
set cut_straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set stacks {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || ![llength [access_region_hits $macros "" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
                continue
            }
            foreach box [$sbox getViaBoxes] {
                if {[llength [access_region_hits $macros [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    lappend stacks [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach stack $stacks {
                lassign $stack sxl syl sxh syh
                if {$x > $sxl && $x < $sxh && $y > $syl && $y < $syh} {
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
    }

    # Cut the pieces in a region out of each strap, along its length
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            set hits [access_region_hits $macros [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {![llength $hits]} {
                continue
            }
            set vertical [expr {[$sbox getDY] > [$sbox getDX]}]
            set low [expr {$vertical ? [$sbox yMin] : [$sbox xMin]}]
            set high [expr {$vertical ? [$sbox yMax] : [$sbox xMax]}]
            set cuts [lsort -integer -index 0 [lmap hit $hits {
                lassign $hit instance pin region_layer rxl ryl rxh ryh
                expr {$vertical ? [list $ryl $ryh] : [list $rxl $rxh]}
            }]]
            foreach cut $cuts {
                lassign $cut cut_low cut_high
                if {$cut_low > $low} {
                    if {$vertical} {
                        odb::dbSBox_create $swire $layer [$sbox xMin] $low [$sbox xMax] $cut_low [$sbox getWireShapeType]
                    } else {
                        odb::dbSBox_create $swire $layer $low [$sbox yMin] $cut_low [$sbox yMax] [$sbox getWireShapeType]
                    }
                }
                set low [expr {max($low, $cut_high)}]
            }
            if {$high > $low} {
                if {$vertical} {
                    odb::dbSBox_create $swire $layer [$sbox xMin] $low [$sbox xMax] $high [$sbox getWireShapeType]
                } else {
                    odb::dbSBox_create $swire $layer $low [$sbox yMin] $high [$sbox yMax] [$sbox getWireShapeType]
                }
            }
            odb::dbSBox_destroy $sbox
            incr cut_straps
        }
    }
}
puts "power grid: removed $removed_vias vias and cut $cut_straps straps at SRAM signal pins"

# Check that every SRAM still has vias from its supply pins up to the straps
foreach macro $macros {
    set inst [$block findInst [lindex $macro 0]]
    set bounds [$inst getBBox]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        set vias 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox xMin] >= [$bounds xMin] && [$sbox xMax] <= [$bounds xMax]
                    && [$sbox yMin] >= [$bounds yMin] && [$sbox yMax] <= [$bounds yMax]
                    && "M4" in [lmap box [$sbox getViaBoxes] {[$box getTechLayer] getName}]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            error "[$inst getName] has no via from its [$net getName] pins to the straps"
        }
        puts "power grid: [$inst getName] [$net getName] $vias vias to the straps"
    }
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
