# Port registers

# Give the clock pins of the flops on the paths from and to the coef_, req_, res_ and rst_n ports,
# sorted by name. With -chain_ends the first and last flop of each scan chain count too. With
# -by_port give a dictionary from each port's name to its flops' clock pins instead.
# Disabled arcs are traced too, so that every mode finds the same flops. Clock gates and SRAM
# macros are no port registers.
proc port_registers {args} {
    foreach option $args {
        if {$option ni {-chain_ends -by_port}} {
            error "port_registers: unknown option $option"
        }
    }
    set patterns {coef_* req_* res_* rst_n}
    if {"-chain_ends" in $args} {
        lappend patterns scan_in* scan_out*
    }
    set found [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
        }
        set clock_pins {}
        foreach end $ends {
            if {[$end is_top_level_port]} continue
            set cell [get_cells -of_objects $end]
            if {[string match ICG* [get_property $cell ref_name]]} continue
            set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
            if {[llength $clock_pin]} {
                lappend clock_pins [get_full_name $clock_pin]
            }
        }
        dict set found [get_name $port] [lsort -unique $clock_pins]
    }
    if {"-by_port" in $args} {
        return $found
    }
    return [lsort -unique [concat {*}[dict values $found]]]
}
