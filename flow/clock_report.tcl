# Clock tree, hold buffer and Vt report

source [file join [file dirname [info script]] .. constraints port_registers.tcl]

# Give the clock arrival at a pin for a corner, midway between early and late, and the late one
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list [expr {0.5 * ($early + $late)}] $late]
    }
    return {}
}

# Find the flops that launch into each SRAM clock pin
# The two-port macro's write pins start with w and its read pins with r, each on its own clock.
proc sram_launch_pins {} {
    set block [ord::get_db_block]
    set sram_pins {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set cell [get_cells [string map {\\ ""} [$macro getName]]]
        set clock_names [lmap pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[regexp {clk$} [get_property $pin name]]} { get_property $pin name } else continue
        }]
        foreach clock_name $clock_names {
            set prefix [expr {[llength $clock_names] > 1 ? [string index $clock_name 0] : ""}]
            set inputs [lmap pin [get_pins -of_objects $cell -filter "direction==input"] {
                set name [get_property $pin name]
                if {$name in $clock_names || ($prefix ne "" && [string index $name 0] ne $prefix)} continue
                set pin
            }]
            set flop_clocks {}
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                lappend flop_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
            }
            lappend sram_pins [list [get_pins "[get_full_name $cell]/$clock_name"] $flop_clocks]
        }
    }
    return $sram_pins
}

# Give the earliest arrival at the slow corner over every flop and SRAM clock pin, midway between
# early and late
proc earliest_sink {} {
    set earliest {}
    set pins [all_registers -clock_pins]
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    foreach pin $pins {
        set arrival [lindex [clock_arrival $pin slow] 0]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    return $earliest
}

# Give the lead of an SRAM clock pin on the mean arrival of its launching flops at the slow corner,
# and the latest of those arrivals
proc sram_lead {sram_pin flop_clocks {latest_name ""}} {
    if {$latest_name ne ""} {
        upvar $latest_name latest
    }
    set total 0.0
    set latest 0.0
    foreach pin $flop_clocks {
        set arrival [lindex [clock_arrival $pin slow] 0]
        set total [expr {$total + $arrival}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [expr {$total / [llength $flop_clocks] - [lindex [clock_arrival $sram_pin slow] 0]}]
}

# Write the clock targets of the plan for the design in the session
proc report_clock_targets {file} {
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set report [open $file w]

    # Sort the sinks into flops, clock gates and SRAM clock pins
    set flops {}
    set gates {}
    set srams {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            lappend srams $pin
        } elseif {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend gates $pin
        } else {
            lappend flops $pin
        }
    }
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set pin [get_pins -quiet "[$macro getName]/[[$iterm getMTerm] getName]"]
            if {[regexp {clk$} [[$iterm getMTerm] getName]] && [llength $pin] && $pin ni $srams} {
                lappend srams $pin
            }
        }
    }

    set port_flops [port_registers -chain_ends]

    # Measure insertion, skew and the port register spread at each corner
    puts $report [format "%-6s %10s %10s %10s %10s %10s %10s %10s" corner "flop min" "flop max" skew "sram min" "sram max" "port mean" "port +-"]
    foreach corner {slow fast} {
        set flop_times {}
        set flop_late 0.0
        foreach pin $flops {
            lassign [clock_arrival $pin $corner] middle late
            if {$middle eq ""} continue
            lappend flop_times $middle
            set flop_late [expr {max($flop_late, $late)}]
        }
        set sram_times {}
        foreach pin $srams {
            lassign [clock_arrival $pin $corner] middle late
            if {$middle ne ""} {
                lappend sram_times $late
            }
        }
        set port_times {}
        foreach name $port_flops {
            lassign [clock_arrival [get_pins $name] $corner] middle late
            if {$middle ne ""} {
                lappend port_times $middle
            }
        }
        set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
        set port_spread [tcl::mathfunc::max {*}[lmap time $port_times { expr {abs($time - $port_mean)} }]]
        set all_times [concat $flop_times $sram_times]
        puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner \
            [tcl::mathfunc::min {*}$flop_times] $flop_late \
            [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
            [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $port_mean $port_spread]
    }
    puts $report "[llength $flops] flops, [llength $gates] clock gates, [llength $srams] SRAM clock pins, [llength $port_flops] port registers"
    puts $report "flop max is the latest arrival, skew the spread of flop and SRAM arrivals, port mean the port registers' mean arrival and port +- the largest distance from it"

    # Compare each SRAM clock pin with the flops that launch into it
    puts $report ""
    puts $report [format "%-48s %8s %8s %8s %8s" "SRAM clock pin" "sram ps" "flops ps" "lead ps" "ff lead"]
    foreach pin $srams {
        set macro [get_cells -of_objects $pin]
        set clock_name [get_property $pin name]
        set clock_names [lmap other [get_pins -of_objects $macro -filter "direction==input"] {
            if {[regexp {clk$} [get_property $other name]]} { get_property $other name } else continue
        }]
        set inputs {}
        foreach input [get_pins -of_objects $macro -filter "direction==input"] {
            set name [get_property $input name]
            if {$name in $clock_names} continue
            if {[llength $clock_names] > 1 && [string index $name 0] ne [string index $clock_name 0]} continue
            lappend inputs $input
        }
        set line [format "%-48s" [get_full_name $pin]]
        foreach corner {slow fast} {
            set times {}
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                set flop_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
                if {[llength $flop_clock]} {
                    lappend times [lindex [clock_arrival $flop_clock $corner] 0]
                }
            }
            set sram_time [lindex [clock_arrival $pin $corner] 0]
            set flop_mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
            if {$corner eq "slow"} {
                append line [format " %8.1f %8.1f %8.1f" $sram_time $flop_mean [expr {$flop_mean - $sram_time}]]
            } else {
                append line [format " %8.1f" [expr {$flop_mean - $sram_time}]]
            }
        }
        puts $report $line
    }

    # Count the area of cells, hold buffers and SLVT cells
    set cell_area 0.0
    set hold_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts $report ""
    puts $report [format "cells %d, cell area %.1f um2" $cells $cell_area]
    puts $report [format "hold buffers %.1f um2, %.2f%% of the cell area" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    puts $report [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
    close $report
}
