# Spare cells of a layout

source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] .. flow spare_islands.tcl]
source [file join [file dirname [info script]] .. constraints port_registers.tcl]

set layout $::env(SPARE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set output [open $::env(SPARE_CELLS) w]
set failures 0

proc fail {message} {
    global output failures
    puts $output "fail\t$message"
    incr failures
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Follow a net up through buffers and inverters to the cell or port that drives it, and give
# the source with the count of inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list cell $inst $inversions]
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none "" $inversions]
        }
    }
    return [list none "" $inversions]
}

# Tell whether a pin takes scan_en, through buffers and an even count of inverters
proc on_scan_enable {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        return 0
    }
    lassign [source_of [$iterm getNet]] what source inversions
    expr {$what eq "port" && $source eq "scan_en" && $inversions % 2 == 0}
}

# Read the islands that the flow placed
set islands {}
set channel [open $::env(SPARE_PLAN)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend islands $line
}
close $channel
if {![llength $islands]} {
    error "spare_cells: no islands in $::env(SPARE_PLAN)"
}
spare_region

# Check that each spare is where its island puts it, of its type, and tied
set expected 0
set found_spares {}
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "instance,cell,type,kind,x_um,y_um,orientation"
foreach island $islands {
    lassign $island name tag vt flops gate_host group x y
    set row_y $y
    set flop_index 0
    set type_index [dict create]
    set tie_low ""
    set tie_high ""
    foreach row [spare_island_rows $vt $flops $gate_host] {
        set cell_x $x
        foreach cell $row {
            lassign $cell role master_name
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
            set master [$db findMaster $master_name]
            set place_x $cell_x
            set cell_x [expr {$cell_x + [$master getWidth]}]
            incr expected
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                fail "$inst_name ($master_name) is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne $master_name} {
                fail "$inst_name is [[$inst getMaster] getName], not $master_name"
            }
            lassign [$inst getLocation] inst_x inst_y
            if {$inst_x != $place_x || $inst_y != $row_y} {
                fail "$inst_name stands at ($inst_x, $inst_y), not ($place_x, $row_y)"
            }
            set kind [expr {$tag eq "grid" ? "grid" : "control"}]
            switch $role {
                tie {
                    set tie_net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
                    if {[string match TIELO* $master_name]} {
                        set tie_low $tie_net
                    } else {
                        set tie_high $tie_net
                    }
                }
                gate {
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set net [$iterm getNet]
                        if {$net eq "NULL" || ($net ne $tie_low && $net ne $tie_high)} {
                            fail "$inst_name/[[$iterm getMTerm] getName] is not tied in its island"
                        }
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                            fail "$inst_name drives [[$iterm getNet] getName]"
                        }
                    }
                    if {![$inst isDoNotTouch]} {
                        fail "$inst_name is not dont_touch"
                    }
                }
                flop {
                    set kind [expr {$group eq "-" ? "ungated flop" : "gated flop"}]
                    if {[[$inst findITerm D] getNet] ne $tie_low} {
                        fail "$inst_name/D is not tied low in its island"
                    }
                    if {![on_scan_enable [$inst findITerm SE]]} {
                        fail "$inst_name/SE is not on scan_en"
                    }
                    lappend found_spares [list $inst $group]
                }
                clock_gate {
                    set kind "clock gate"
                    if {[[$inst findITerm ENA] getNet] ne $tie_low} {
                        fail "$inst_name/ENA is not tied low"
                    }
                    if {![on_scan_enable [$inst findITerm SE]]} {
                        fail "$inst_name/SE is not on scan_en"
                    }
                }
            }
            puts $output [format "spare\t%s\t%s\t%s\t%.4f\t%s" $type $kind $inst_name \
                [expr {[$master getWidth] * [$master getHeight] / 1e6}] [join [centre $inst] \t]]
            puts $list_file [format "%s,%s,%s,%s,%.3f,%.3f,%s" $inst_name $master_name $type $kind \
                [expr {$inst_x / 1000.0}] [expr {$inst_y / 1000.0}] [$inst getOrient]]
        }
        set row_y [expr {$row_y + $spare_row_pitch}]
    }
}
close $list_file

# Check each spare flop's clock: from its group's spare clock gate, or from the free clock
foreach item $found_spares {
    lassign $item flop group
    set net [[$flop findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set wanted [expr {$group eq "-" ? "" : [format "spare_clock_gate_%02d" $group]}]
    if {$gate ne $wanted} {
        fail "[$flop getName] is clocked through '$gate', not '$wanted'"
    }
}

# Trace the chains from their scan inputs, through repair's buffers and inverter pairs
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] \
                && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength $outputs] == 1} {
            set found [next_scan_input [[lindex $outputs 0] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set chain_place [dict create]
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set flops {}
    set net [$bterm getNet]
    while {$net ne "NULL" && [set scan_input [next_scan_input $net]] ne ""} {
        set flop [$scan_input getInst]
        if {$flop in $flops} {
            error "spare_cells: chain $chain loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set index 0
    foreach flop $flops {
        dict set chain_place [$flop getName] [list $chain $index [llength $flops]]
        incr index
    }
    incr chain
}
if {!$chain} {
    error "spare_cells: no scan chain"
}
foreach item $found_spares {
    set name [[lindex $item 0] getName]
    if {![dict exists $chain_place $name]} {
        fail "$name is in no scan chain"
        continue
    }
    lassign [dict get $chain_place $name] chain index length
    if {$index == 0 || $index == $length - 1} {
        fail "$name ends chain $chain"
    }
}

# List the logic cells, and mark the port registers and the cells of the retire read cycle
set retire [spare_retire_cells [file join [file dirname [info script]] retire_read_cycle.stages]]
set ports [dict create]
dict for {side cells} [spare_port_cells] {
    foreach inst $cells {
        dict set ports [$inst getName] $side
    }
}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match spare_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set sets block
    if {[dict exists $retire $name]} {
        lappend sets retire
    }
    if {[dict exists $ports $name]} {
        lappend sets port
    }
    puts $output "logic\t[join $sets ,]\t$name\t[join [centre $inst] \t]"
    incr logic
}
puts $output "expected\t$expected"
close $output
puts "spare_cells: $expected spare cells expected, $failures failures, $logic logic cells, [dict size $retire] on the retire read cycle, [dict size $ports] port registers"
