# Clock tree

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Price clock wires as M5, where the trunk runs, in place of the platform's value for thin layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]

# Build one tree for every register, clock gate and SRAM clock pin
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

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
        lappend trunk $net
    }
}

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width [list $clock_min_layer:$signal_max_layer *2] -spacing [list $clock_min_layer:$signal_max_layer *2]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunk] trunk nets on the double rule"

# Lift each SRAM clock gate up the tree
# The tree balances each SRAM clock pin with the registers. Each level that the SRAM's clock gate
# moves up brings the pin earlier than the flops that launch into it, and the gate stays at the
# level that puts the lead closest to the middle of the window. Input hold at the SRAM then needs
# few delay cells, and the read paths gain that time.
estimate_parasitics -placement
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc clock_gate_of {iterm} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    while {[tree_buffer $inst]} {
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    return $inst
}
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
set lead_middle [expr {0.5 * ($sram_clock_lead_min + $sram_clock_lead_max)}]
set report [open $::env(FLOW_OUT).sram_clocks.rpt w]
puts $report [format "%-48s %6s %8s %8s %8s %8s" "SRAM clock pin" flops flops_ps sram_ps lead_ps lifted]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set clock_names {}
    foreach iterm [$macro getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend clock_names [[$iterm getMTerm] getName]
        }
    }
    foreach clock_name $clock_names {

        # Find the flops that launch into the pins on this clock
        set inputs {}
        foreach iterm [$macro getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $name in $clock_names || [$iterm getNet] eq "NULL"} continue
            if {[llength $clock_names] > 1 && [string index $name 0] ne [string index $clock_name 0]} continue
            lappend inputs [get_pins "[$macro getName]/$name"]
        }
        set flop_arrivals {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            set flop_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
            if {[llength $flop_clock]} {
                lappend flop_arrivals [arrival $flop_clock]
            }
        }
        if {![llength $flop_arrivals]} {
            error "clock: no flop launches into [$macro getName]/$clock_name"
        }
        set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]

        # Move the gate up while the lead is short of the window
        set sram_pin [get_pins "[$macro getName]/$clock_name"]
        set gate [clock_gate_of [$macro findITerm $clock_name]]
        set gate_clock [$gate findITerm CLK]
        set lead [expr {$flop_mean - [arrival $sram_pin]}]
        set levels 0
        while {$lead < $sram_clock_lead_min} {
            set net [$gate_clock getNet]
            set driver [[$net getFirstOutput] getInst]
            if {![tree_buffer $driver]} break
            $gate_clock disconnect
            $gate_clock connect [[$driver findITerm A] getNet]
            estimate_parasitics -placement
            set lifted [expr {$flop_mean - [arrival $sram_pin]}]
            if {abs($lifted - $lead_middle) > abs($lead - $lead_middle)} {
                $gate_clock disconnect
                $gate_clock connect $net
                estimate_parasitics -placement
                break
            }
            drop_unloaded_buffer $net
            set lead $lifted
            incr levels
        }
        puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %8d" "[$macro getName]/$clock_name" [llength $flop_arrivals] \
            $flop_mean [arrival $sram_pin] $lead $levels]
    }
}
close $report
puts [read [set channel [open $::env(FLOW_OUT).sram_clocks.rpt]]]
close $channel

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
