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
foreach plan $::env(SPARE_PLAN) {
    set channel [open $plan]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend islands $line
    }
    close $channel
}
if {![llength $islands]} {
    error "spare_cells: no islands in $::env(SPARE_PLAN)"
}
spare_region

# Read a list of spare pins that a metal-only ECO connected, one row a pin: instance, cell, type, pin, net
proc read_pin_list {path} {
    if {![file exists $path]} {
        error "spare_cells: no list $path"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[string trim [lindex $lines 0]] ne "instance,cell,type,pin,net"} {
        error "spare_cells: $path does not begin with instance,cell,type,pin,net"
    }
    set pins [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split [string trim $line] ,]
        if {[llength $fields] != 5} {
            error "spare_cells: $path has a row of [llength $fields] fields: $line"
        }
        lassign $fields inst_name master_name type pin net
        if {[dict exists $pins $inst_name pins $pin]} {
            error "spare_cells: $path lists $inst_name/$pin twice"
        }
        dict set pins $inst_name cell $master_name
        dict set pins $inst_name type $type
        dict set pins $inst_name pins $pin $net
    }
    return $pins
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Hold a used spare's pins to the list: every signal pin listed, each on its listed net
proc check_listed {inst entry what} {
    set name [$inst getName]
    if {[dict get $entry cell] ne [[$inst getMaster] getName]} {
        fail "$name is [[$inst getMaster] getName], $what as [dict get $entry cell]"
    }
    set listed [dict get $entry pins]
    foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $listed $pin]} {
            fail "$name/$pin is not in the $what list"
            continue
        }
        if {[net_name $iterm] ne [dict get $listed $pin]} {
            fail "$name/$pin is on '[net_name $iterm]', $what on '[dict get $listed $pin]'"
        }
        dict unset listed $pin
    }
    foreach pin [dict keys $listed] {
        fail "$name has no pin $pin, which the $what list names"
    }
}

set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used [read_pin_list $::env(SPARE_USED)]
    puts "spare_cells: [dict size $used] used spares listed in $::env(SPARE_USED)"
}
set used_seen {}

# Check that each spare is where its island puts it, of its type, and tied
set expected 0
set found_spares {}
set list_file [open $::env(SPARE_LIST) w]
puts -nonewline $list_file "instance,cell,type,kind,x_um,y_um,orientation"
puts $list_file [expr {[dict size $used] ? ",used" : ""}]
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
            set state free
            if {[dict exists $used $inst_name]} {
                set state used
                lappend used_seen $inst_name
                if {[dict get $used $inst_name type] ne $type} {
                    fail "$inst_name is of type $type, listed as [dict get $used $inst_name type]"
                }
                check_listed $inst [dict get $used $inst_name] used
            }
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
                    if {$state eq "free"} {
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
                }
                flop {
                    set kind [expr {$group eq "-" ? "ungated flop" : "gated flop"}]
                    if {$state eq "free" && [[$inst findITerm D] getNet] ne $tie_low} {
                        fail "$inst_name/D is not tied low in its island"
                    }
                    if {![on_scan_enable [$inst findITerm SE]]} {
                        fail "$inst_name/SE is not on scan_en"
                    }
                    lappend found_spares [list $inst $group]
                }
                clock_gate {
                    set kind "clock gate"
                    if {$state eq "free" && [[$inst findITerm ENA] getNet] ne $tie_low} {
                        fail "$inst_name/ENA is not tied low"
                    }
                    # Open a used gate only from its island's tie-high cell, which the constraints and the
                    # equivalence hold already take as open; a logic enable would be timed and compared as neither.
                    if {$state eq "used" && [[$inst findITerm ENA] getNet] ne $tie_high} {
                        fail "$inst_name/ENA of a used gate is not on its island's tie-high cell"
                    }
                    if {![on_scan_enable [$inst findITerm SE]]} {
                        fail "$inst_name/SE is not on scan_en"
                    }
                }
            }
            puts $output [format "spare\t%s\t%s\t%s\t%.4f\t%s\t%s" $type $kind $inst_name \
                [expr {[$master getWidth] * [$master getHeight] / 1e6}] [join [centre $inst] \t] $state]
            puts -nonewline $list_file [format "%s,%s,%s,%s,%.3f,%.3f,%s" $inst_name $master_name $type $kind \
                [expr {$inst_x / 1000.0}] [expr {$inst_y / 1000.0}] [$inst getOrient]]
            puts $list_file [expr {[dict size $used] ? ",[expr {$state eq "used" ? "yes" : "no"}]" : ""}]
        }
        set row_y [expr {$row_y + $spare_row_pitch}]
    }
}
close $list_file
foreach inst_name [dict keys $used] {
    if {$inst_name ni $used_seen} {
        fail "$inst_name is listed as used but is no spare of the islands"
    }
}

# Check the cells that the ECO left without a load: kept in place with every input tied and no load
set new_spares 0
if {[info exists ::env(SPARE_NEW)] && $::env(SPARE_NEW) ne ""} {
    set new_list [read_pin_list $::env(SPARE_NEW)]
    dict for {inst_name entry} $new_list {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            fail "$inst_name, a new spare, is missing"
            continue
        }
        set pins [dict get $entry pins]
        set inputs [lmap iterm [signal_iterms $inst] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        foreach iterm $inputs {
            set pin [[$iterm getMTerm] getName]
            set source [expr {[$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
            if {$source eq "NULL" || ![regexp {^TIE(HI|LO)} [[[$source getInst] getMaster] getName]]} {
                fail "$inst_name/$pin, of a new spare, is not tied"
            }
        }
        set outputs [lmap iterm [signal_iterms $inst] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        foreach iterm $outputs {
            if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                fail "$inst_name, a new spare, drives [[$iterm getNet] getName]"
            }
            dict set entry pins [[$iterm getMTerm] getName] [net_name $iterm]
        }
        check_listed $inst $entry new
        set master [$inst getMaster]
        set type [string tolower [regsub {(xp?[0-9]+)?_ASAP7.*$} [$master getName] ""]]
        puts $output [format "new\t%s\t%s\t%.4f\t%s" $type $inst_name \
            [expr {[$master getWidth] * [$master getHeight] / 1e6}] [join [centre $inst] \t]]
        incr new_spares
    }
    puts "spare_cells: [dict size $new_list] new spares listed in $::env(SPARE_NEW)"
}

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
    if {[info exists new_list] && [dict exists $new_list $name]} continue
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
puts "spare_cells: $expected spare cells expected, [llength $used_seen] used, $new_spares new, $failures failures, $logic logic cells, [dict size $retire] on the retire read cycle, [dict size $ports] port registers"
