# Floorplan of the L-shaped block

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design iqt
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Make the die the bounding box of the L
set die_right $block_width
set die_top $block_height
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_right - $core_margin}]
set core_top [expr {$die_top - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Take the core edges as snapped to sites and rows
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Locate the notch at the north-east corner, where reconstruction sits
set notch_x [expr {(1.0 - $notch_width_share) * $block_width}]
set notch_y [expr {(1.0 - $notch_height_share) * $block_height}]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f)" $die_right $die_top $notch_x $notch_y]

# Report the utilization over the L that the netlist gives before scan and repair
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set l_area [expr {$block_width * $block_height - ($block_width - $notch_x) * ($block_height - $notch_y)}]
puts [format "floorplan: netlist and macros %.0f um2, %.1f%% of the L against %.0f%%" $area [expr {100.0 * $area / $l_area}] $target_utilization]

# Cut the rows that reach into the notch
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y_dbu || [$box xMax] <= $notch_x_dbu} continue
    set site [$row getSite]
    set sites [expr {($notch_x_dbu - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    }
}

# Block placement over the notch
set die_right_dbu [expr {round($die_right * $dbu)}]
set die_top_dbu [expr {round($die_top * $dbu)}]
odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $die_right_dbu $die_top_dbu

# Block every routing layer over the notch
# The blockage starts one clearance inside the notch's inner edges, so that the ports on those
# edges keep their spacing to it.
set clearance [expr {round(0.1 * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [expr {$notch_x_dbu + $clearance}] \
        [expr {$notch_y_dbu + $clearance}] $die_right_dbu $die_top_dbu
}

# Find the macros of a master, in the order of their instance names
proc find_macros {master_name {pattern .}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Find the one macro of a master whose name matches
proc find_macro {master_name {pattern .}} {
    set found [find_macros $master_name $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# Find the height of a macro's first M4 pin above its lower edge, as turned
proc m4_pin_offset {master orientation} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$orientation in {MX R180}} {
                    return [expr {[$master getHeight] / double($dbu) - $middle}]
                }
                return $middle
            }
        }
    }
    return 0.0
}

# Snap a macro corner to the site grid, and place it fixed
set site_width 0.054
set row_height 0.27
proc place_fixed {inst x y orientation {toward 1}} {
    global site_width row_height core_left core_bottom allowed_orientations
    if {$orientation ni $allowed_orientations} {
        error "floorplan: [$inst getName] may not be turned $orientation"
    }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set row [expr {round(($y - $core_bottom) / $row_height)}]

    # Move the macro by whole rows, up or down as asked, until its pins lie on the tracks of their layer
    # A row is not a whole number of M4 tracks, and the router reaches no pin between tracks.
    set pin_offset [m4_pin_offset [$inst getMaster] $orientation]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
    for {set shift 0} {$shift < 8} {incr shift} {
        set y [expr {$core_bottom + ($row + $toward * $shift) * $row_height}]
        if {(round(($y + $pin_offset) * $dbu) - $origin) % $step == 0} break
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-20s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Round macro sizes up to whole sites and rows, so that stacked macros stay on the grid
proc footprint {master_name axis step} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [expr {($axis eq "x" ? [$master getWidth] : [$master getHeight]) / double($dbu)}]
    return [expr {ceil($size / $step - 0.001) * $step}]
}
set bank_width [footprint fakeram_256x64 x $site_width]
set bank_height [footprint fakeram_256x64 y $row_height]
set tp_width [footprint fakeregfile_128x64 x $site_width]
set tp_height [footprint fakeregfile_128x64 y $row_height]

# Place unit 0's banks in the arm below the notch
# They stand in three columns of two, the east one flush with the core edge. The middle and east
# columns face their pins into a shared channel, and the west column faces the elbow. Columns
# that stand back to back keep a gap, because their M4 obstructions reach their edges.
# MX and R180 put the read data pins at the top, nearer the retire logic.
set column_east [expr {$core_right - $bank_width}]
set column_middle [expr {$column_east - $macro_channel - $bank_width}]
set column_west [expr {$column_middle - $back_to_back_gap - $bank_width}]
set lower [expr {$core_bottom}]
set upper [expr {$core_bottom + $bank_height}]
place_fixed [find_macro fakeram_256x64 {u_res_ram_0_y0\M}] $column_west $upper MX
place_fixed [find_macro fakeram_256x64 {u_res_ram_0_y1\M}] $column_middle $upper R180
place_fixed [find_macro fakeram_256x64 {u_res_ram_0_y2\M}] $column_west $lower MX
place_fixed [find_macro fakeram_256x64 {u_res_ram_0_y3\M}] $column_east $upper MX
place_fixed [find_macro fakeram_256x64 {u_res_ram_0_cb\M}] $column_middle $lower R180
place_fixed [find_macro fakeram_256x64 {u_res_ram_0_cr\M}] $column_east $lower MX

# Place unit 1's banks in the arm west of the notch
# The east column faces a channel by the notch, where the retire logic sits, and the
# other two share a channel. R0 and MY keep the read data pins at the bottom.
set column_east [expr {$notch_x - $macro_channel - $bank_width}]
set column_middle [expr {$column_east - $back_to_back_gap - $bank_width}]
set column_west [expr {$column_middle - $macro_channel - $bank_width}]
set upper [expr {$core_top - $bank_height}]
set lower [expr {$upper - $bank_height}]
place_fixed [find_macro fakeram_256x64 {u_res_ram_1_y0\M}] $column_east $lower MY -1
place_fixed [find_macro fakeram_256x64 {u_res_ram_1_y1\M}] $column_middle $lower R0 -1
place_fixed [find_macro fakeram_256x64 {u_res_ram_1_y2\M}] $column_east $upper MY -1
place_fixed [find_macro fakeram_256x64 {u_res_ram_1_y3\M}] $column_west $lower MY -1
place_fixed [find_macro fakeram_256x64 {u_res_ram_1_cb\M}] $column_middle $upper R0 -1
place_fixed [find_macro fakeram_256x64 {u_res_ram_1_cr\M}] $column_west $upper MY -1

# Place the descriptor and scaling RAMs by the west edge, facing the intake and dequantizer
set middle [expr {0.5 * $block_height}]
place_fixed [find_macro fakeram7_64x28] $core_left [expr {$middle + 10.0}] MY
place_fixed [find_macro fakeram_256x64 {u_scale_ram\M}] $core_left [expr {$middle - 10.0 - $bank_height}] MY -1

# Place the two-port RAMs between the dequantizer and the column pass
# Two columns of two face a shared channel that holds the write and the read flops.
set tp_west [expr {$core_left + $bank_width + 24.0}]
set tp_east [expr {$tp_west + $tp_width + $macro_channel}]
set tp_lower [expr {0.3 * $block_height - $tp_height}]
lassign [find_macros fakeregfile_128x64] tp_0 tp_1 tp_2 tp_3
place_fixed $tp_0 $tp_west [expr {$tp_lower + $tp_height}] MY
place_fixed $tp_1 $tp_east [expr {$tp_lower + $tp_height}] R0
place_fixed $tp_2 $tp_west $tp_lower MY -1
place_fixed $tp_3 $tp_east $tp_lower R0 -1

# Check that every macro is placed inside the L and clear of the others
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set failures 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        puts "floorplan: [$inst getName] is not placed"
        incr failures
        continue
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_right_dbu || [$box yMax] > $die_top_dbu} {
        puts "floorplan: [$inst getName] lies outside the die"
        incr failures
    }
    if {[$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu} {
        puts "floorplan: [$inst getName] reaches into the notch"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "floorplan: [$inst getName] overlaps [$other getName]"
            incr failures
        }
    }
}
if {$failures} {
    error "floorplan: $failures illegal macro placements"
}

# Place ports on routing tracks along an edge
# The edge is the line at position on the other axis, and the block lies on the inward side of it.
proc place_ports {ports layer_name axis position inward start} {
    global pin_depth pin_pitch_tracks
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set layer [$tech findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set track [expr {int(ceil(($start * $dbu - $origin) / double($step)))}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set across [expr {$position + 0.5 * $inward * $pin_depth}]
    foreach port $ports {
        set along [expr {($origin + $track * $step) / double($dbu)}]
        if {$axis eq "y"} {
            place_pin -pin_name $port -layer $layer_name -location [list $across $along] -pin_size [list $pin_depth $width]
        } else {
            place_pin -pin_name $port -layer $layer_name -location [list $along $across] -pin_size [list $width $pin_depth]
        }
        incr track $pin_pitch_tracks
    }
}

# Expand bus names into bits, in order
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $bits]
}

# Place the coefficient stream on the west edge at mid-height
set coef_ports {}
foreach group {coef_valid coef_ready coef_last coef_kind* coef_pos* coef_data*} {
    lappend coef_ports {*}[port_bits $group]
}
set edge_pitch [expr {[[[ord::get_db_tech] findLayer $vertical_edge_layer] getPitch] / double($dbu)}]
set coef_span [expr {[llength $coef_ports] * $pin_pitch_tracks * $edge_pitch}]
place_ports $coef_ports $vertical_edge_layer y 0.0 1 [expr {$middle - 0.5 * $coef_span}]

# Place the request on the notch west edge, from the inner corner up
set req_ports {}
foreach group {req_valid req_ready req_data*} {
    lappend req_ports {*}[port_bits $group]
}
place_ports $req_ports $vertical_edge_layer y $notch_x -1 [expr {$notch_y + 1.0}]

# Place the residual on the notch south edge, from the inner corner east
set res_ports {}
foreach group {res_valid res_ready res_last res_data*} {
    lappend res_ports {*}[port_bits $group]
}
place_ports $res_ports $horizontal_edge_layer x $notch_y -1 [expr {$notch_x + 1.0}]

# Place the clock, reset and scan enable on the south edge, the clock near 0.45 W
set clock_x [expr {0.45 * $block_width}]
place_ports {clk rst_n scan_en} $horizontal_edge_layer x 0.0 1 $clock_x

# Place each pair of scan ports on the south edge, under its strip of the chains
set strip_width [expr {$block_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set strip_middle [expr {($chain + 0.5) * $strip_width}]
    if {abs($strip_middle - $clock_x) < 3.0} {
        set strip_middle [expr {$clock_x - 3.0}]
    }
    place_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $horizontal_edge_layer x 0.0 1 $strip_middle
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# Insert taps and end caps, and drop row pieces too short for a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep signals on M2 to M7 and the clock on M5 to M7
set_routing_layers -signal ${signal_min_layer}-${signal_max_layer} -clock ${clock_min_layer}-${signal_max_layer}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
