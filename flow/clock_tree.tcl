# Clock tree

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Price clock wires as M5, where the trunk runs, in place of the platform's value for thin layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]

# Schedule the SRAM clock pins and the port registers ahead of the other sinks
# Nine in ten flops sit behind a register clock gate, which adds a stage to their branch, and the
# tree builds the free-running flops' branches to match. The port registers are asked for an
# earlier arrival, so that the clock at the notch stays where release 1.0 handed it off. The SRAM
# clock pins are asked for the middle of their lead window, so that input hold at the SRAMs needs
# few delay cells and the read paths gain that time. The chain ends come with the port registers,
# since shift mode holds them to the same window. The tree builds these latencies as skew.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set_clock_latency -$sram_clock_advance [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
foreach name [port_registers -chain_ends] {
    set_clock_latency -$notch_clock_advance [get_pins $name]
}

# Ask the same of the ungated spare flops at the ports, so that an ECO can make one a port register
# Their clock is the port registers' in both corners, but they do not count in their mean.
set port_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set_clock_latency -$notch_clock_advance [get_pins [$inst getName]/CLK]
    incr port_spares
}
puts "clock: $port_spares ungated spare flops with the port registers"

# Build one tree for every register, clock gate and SRAM clock pin
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none -latency_as_skew

# Find the nets of the tree that drive only its own buffers
proc tree_buffer {inst} {
    return [expr {![[$inst getMaster] isBlock] && [string match clkbuf_* [$inst getName]]}]
}
set trunk {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set only_buffers 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[tree_buffer [$iterm getInst]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } else {
            set only_buffers 0
        }
    }
    if {$only_buffers} {
        lappend trunk [$net getName]
    }
}

# Move a gate's clock input one level up the tree, and give the net it left, or 0 where the net
# above is the trunk's. A gate on the trunk would load every branch below it and move the clock at
# the notch.
proc lift_gate {gate} {
    global trunk
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![tree_buffer $driver] || [[[$driver findITerm A] getNet] getName] in $trunk} {
        return 0
    }
    $gate_clock disconnect
    $gate_clock connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    return $net
}

proc lower_gate {gate net} {
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
}

# Remove a tree buffer that a lift left without loads
proc drop_unloaded_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [lindex [clock_arrival $pin slow] 0]}]
    }
    return [expr {$total / [llength $pins]}]
}

estimate_parasitics -placement
set sram_pins [sram_launch_pins]

# Find the flops behind each register clock gate, and the free-running flops
set gated_clocks {}
set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set flop_clocks {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[tree_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {![[[$iterm getInst] getMaster] isBlock]} {
                lappend flop_clocks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {[llength $flop_clocks]} {
        lappend register_gates [list $inst $flop_clocks]
        lappend gated_clocks {*}[lmap pin $flop_clocks { get_full_name $pin }]
    }
}
set gated_clocks [lsort -unique $gated_clocks]
set free_clocks [lmap pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    if {[lsearch -sorted -exact $gated_clocks [get_full_name $pin]] >= 0} continue
    set pin
}]
set free_mean [mean_arrival $free_clocks]
puts [format "clock: %d register clock gates over %d flops, %d free-running flops at %.1f ps" \
    [llength $register_gates] [llength $gated_clocks] [llength $free_clocks] $free_mean]

# Lift each register clock gate whose flops come late
# A register clock gate belongs at the leaf, in the place of a leaf buffer. Where the tree puts it
# below a buffer instead, its flops come a stage later than the free-running flops, which widens
# the skew. The gate moves up while that brings its flops' mean closer to the free-running mean.
set gate_report [open $::env(FLOW_OUT).gate_clocks.rpt w]
puts $gate_report [format "%-64s %6s %8s %8s %8s" "register clock gate" flops before_ps after_ps lifted]
foreach item $register_gates {
    lassign $item gate flop_clocks
    set mean [mean_arrival $flop_clocks]
    set before $mean
    set levels 0
    while {$mean - $free_mean > $gate_clock_lag} {
        set net [lift_gate $gate]
        if {$net eq 0} break
        set lifted [mean_arrival $flop_clocks]
        if {abs($lifted - $free_mean) > abs($mean - $free_mean)} {
            lower_gate $gate $net
            break
        }
        drop_unloaded_buffer $net
        set mean $lifted
        incr levels
    }
    puts $gate_report [format "%-64s %6d %8.1f %8.1f %8d" [$gate getName] [llength $flop_clocks] $before $mean $levels]
}
close $gate_report

# Let each register clock gate drive its flops without the branch buffer below it
# The gate takes the place of a leaf buffer, so a buffer below it adds a stage to nine in ten flops
# and the tree delays the free-running flops to match. Without it the gated flops come about 18 ps
# earlier, which brings the mean of all registers toward the port registers, and the buffer's area
# goes for a larger gate. A gate takes the smallest cell that keeps its flops' clock slew under the
# bound, or keeps its buffer. Gates whose flops launch into an SRAM keep theirs, since an earlier
# launch would shorten the SRAM's lead. The spare clock gates keep their buffer and their cell, which
# the spare-cell plan fixes for a later metal-only ECO.
set sram_launch_clocks [lsort -unique [concat {*}[lmap item $sram_pins { lmap pin [lindex $item 1] { get_full_name $pin } }]]]
set gate_report [open $::env(FLOW_OUT).gate_drive.rpt w]
puts $gate_report [format "%-64s %6s %-22s %-22s %8s %8s %8s" "register clock gate" flops buffer gate before_ps after_ps slew_ps]
set driven 0
foreach item $register_gates {
    lassign $item gate flop_clocks
    if {[string match spare_clock_gate_* [$gate getName]]} continue
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![tree_buffer [[lindex $loads 0] getInst]]} continue
    set buffer [[lindex $loads 0] getInst]
    set below [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $below] != [llength $flop_clocks]} continue
    set launches 0
    foreach pin $flop_clocks {
        if {[lsearch -sorted -exact $sram_launch_clocks [get_full_name $pin]] >= 0} {
            set launches 1
            break
        }
    }
    if {$launches} continue

    # Move the flops onto the gate's net and take the buffer out
    set gate_net [[$gate findITerm GCLK] getNet]
    set buffer_net [[$buffer findITerm Y] getNet]
    set buffer_cell [[$buffer getMaster] getName]
    set gate_cell [[$gate getMaster] getName]
    set before [mean_arrival $flop_clocks]
    foreach iterm $below {
        $iterm disconnect
        $iterm connect $gate_net
    }
    [lindex $loads 0] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net

    # Size the gate to its flops
    set kept ""
    foreach cell $gate_drive_cells {
        replace_cell [get_cells [$gate getName]] $cell
        estimate_parasitics -placement
        set slew [tcl::mathfunc::max {*}[lmap pin $flop_clocks { get_property $pin slew_max_rise }]]
        if {$slew <= $gate_drive_slew} {
            set kept $cell
            break
        }
    }

    # Put the buffer back where no gate cell keeps the slew
    if {$kept eq ""} {
        replace_cell [get_cells [$gate getName]] $gate_cell
        insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $below { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
            -buffer_name clkbuf_branch -net_name clknet_branch
        estimate_parasitics -placement
        set kept $gate_cell
    } else {
        incr driven
    }
    puts $gate_report [format "%-64s %6d %-22s %-22s %8.1f %8.1f %8.1f" [$gate getName] [llength $flop_clocks] $buffer_cell $kept \
        $before [mean_arrival $flop_clocks] $slew]
}
close $gate_report
puts "clock: $driven register clock gates drive their flops without a branch buffer"

# Size the branch buffer below each register clock gate to its load
# The tree builder roots every gated net with its root cell, the largest clock buffer, although
# nearly every such branch is one buffer that drives the gate's 16 to 32 flops. Each takes the
# smallest clock buffer that keeps its flops' mean arrival within the tolerance and their clock
# slew under the bound, which gave back about a sixth of the tree's area.
set sized_cells [lsort -real -index 1 [lmap cell $clock_buffers {
    set master [[ord::get_db] findMaster $cell]
    list $cell [expr {[$master getWidth] * [$master getHeight]}]
}]]
set branch_report [open $::env(FLOW_OUT).branch_buffers.rpt w]
puts $branch_report [format "%-48s %6s %-22s %-22s %8s %8s" "branch buffer" flops before after before_ps after_ps]
set resized 0
foreach item $register_gates {
    lassign $item gate flop_clocks
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![tree_buffer [[lindex $loads 0] getInst]]} continue
    set buffer [[lindex $loads 0] getInst]
    set below [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $below] != [llength $flop_clocks]} continue
    set original [[$buffer getMaster] getName]
    set before [mean_arrival $flop_clocks]
    set latest_move $branch_buffer_tolerance

    # Flops that launch into an SRAM take no later clock, since that would lengthen the SRAM's lead
    foreach pin $flop_clocks {
        if {[lsearch -sorted -exact $sram_launch_clocks [get_full_name $pin]] >= 0} {
            set latest_move 0.0
            break
        }
    }
    set best $original
    foreach item $sized_cells {
        set cell [lindex $item 0]
        if {$cell eq $original} break
        replace_cell [get_cells [$buffer getName]] $cell
        set slew [tcl::mathfunc::max {*}[lmap pin $flop_clocks { get_property $pin slew_max_rise }]]
        set move [expr {[mean_arrival $flop_clocks] - $before}]
        if {$move >= -$branch_buffer_tolerance && $move <= $latest_move && $slew <= $branch_buffer_slew} {
            set best $cell
            break
        }
    }
    replace_cell [get_cells [$buffer getName]] $best
    if {$best ne $original} {
        incr resized
    }
    puts $branch_report [format "%-48s %6d %-22s %-22s %8.1f %8.1f" [$buffer getName] [llength $flop_clocks] $original $best \
        $before [mean_arrival $flop_clocks]]
}
close $branch_report
puts "clock: $resized branch buffers below register clock gates sized to their load"
estimate_parasitics -placement

# Put the register clock gates of each lane under one leaf buffer
# A lane launches from its product and step registers into its total and difference registers, each
# group behind a gate of its own. Where the tree puts the gates under different leaf buffers, the
# launch and capture clocks part two or three levels up, and the derates on the branches below take
# 10 to 15 ps from the lane's paths. Each gate moves to the net that drives most of its lane's gates.
set lanes [dict create]
foreach item $register_gates {
    set gate [lindex $item 0]
    if {[regexp "^($lane_pattern)\\." [string map {\\ ""} [$gate getName]] -> lane]} {
        dict lappend lanes $lane $gate
    }
}
set moved 0
dict for {lane gates} $lanes {
    set counts [dict create]
    foreach gate $gates {
        dict incr counts [[[$gate findITerm CLK] getNet] getName]
    }
    set shared [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set shared_net [$block findNet $shared]
    foreach gate $gates {
        set net [[$gate findITerm CLK] getNet]
        if {$net eq $shared_net} continue
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $shared_net
        drop_unloaded_buffer $net
        incr moved
    }
}
estimate_parasitics -placement
puts "clock: $moved register clock gates moved under the leaf of their lane's other gates, over [dict size $lanes] lanes"

# Report the SRAM leads once every gate has moved, since a lift loads the nets above it
set report [open $::env(FLOW_OUT).sram_clocks.rpt w]
puts $report [format "%-48s %6s %8s %8s %8s" "SRAM clock pin" flops flops_ps sram_ps lead_ps]
foreach item $sram_pins {
    lassign $item sram_pin flop_clocks
    puts $report [format "%-48s %6d %8.1f %8.1f %8.1f" [get_full_name $sram_pin] [llength $flop_clocks] \
        [mean_arrival $flop_clocks] [lindex [clock_arrival $sram_pin slow] 0] [sram_lead $sram_pin $flop_clocks]]
}
close $report
puts [read [set channel [open $::env(FLOW_OUT).sram_clocks.rpt]]]
close $channel

# Report the clock targets as the step after the tree will read them
report_clock_targets $::env(FLOW_OUT).clock.rpt
puts [read [set channel [open $::env(FLOW_OUT).clock.rpt]]]
close $channel

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width [list $clock_min_layer:$signal_max_layer *2] -spacing [list $clock_min_layer:$signal_max_layer *2]
set trunk [lmap name $trunk { if {[$block findNet $name] ne "NULL"} { set name } else continue }]
foreach name $trunk {
    assign_ndr -ndr clock_trunk -net $name
}
puts "clock: [llength $trunk] trunk nets on the double rule"

# Legalize the tree's cells
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
report_clock_latency
report_clock_skew -corner slow
report_clock_skew -corner fast

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
