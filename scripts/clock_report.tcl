# Clock insertion and skew targets

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/corners.tcl
source $root/constraints/port_registers.tcl

# Set the targets of the specification, in ps
set spec_insertion 350.0
set spec_skew 80.0
set spec_port_window 30.0
set spec_port_to_registers 35.0
set spec_lead_min 20.0
set spec_lead_max 30.0

# Clock at the notch, as release 1.0 handed it off: the port registers' mean arrival in
# functional mode at each corner, and how far it may move
set handoff_port_mean(slow) 198.0
set handoff_port_mean(fast) 126.4
set handoff_port_window 5.0

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set report_path $::env(CHECK_REPORT)
set failures 0
set lines {}
set verdicts {}
proc say {text} {
    global lines
    lappend lines $text
    puts $text
}
proc verdict {name ok detail} {
    global failures verdicts
    set line [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    say $line
    lappend verdicts $line
    if {!$ok} {
        incr failures
    }
}

# Read the design with the mode's constraints and propagated clocks
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
} else {
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
}
# A routed design is timed on its extracted wires, read before the constraints as sign-off reads
# them, and a placed one on estimates.
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    set wires "extracted wires of [file normalize $::env(CHECK_SPEF)]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
read_sdc $root/constraints/iqt_$mode.sdc

# Take the case off scan_en in shift, since the timer passes no clock edge through a clock gate
# whose test enable is held high. An open gate passes the clock by the same arc.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
say "clock report of [file normalize $source], mode $mode, $wires"
say "Times are in ps, at the corner that each table names, with the constraints' 5% derate."
say "Insertion is the latest late (derated) arrival. Skew, SRAM leads, the port registers' mean and their"
say "window use each sink's nominal arrival, the mean of its early and late (derated) arrivals."
say "The SRAM lead is held to its window at the slow corner, where the tree is built, and shown at the fast one."

# Require a built tree rather than the bare clock net
# A port that drives more pins than a root buffer would is taken as an unbuilt tree.
set root_fanout_limit 64
set root_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
verdict "clock tree built" [expr {$root_sinks <= $root_fanout_limit}] "the clk port drives $root_sinks pins"

# Sort the sinks into flops and SRAM clock pins
# The SRAMs are found as blocks in the database, since their Liberty views do not mark them as
# macros. The database escapes the brackets in their names, and the timer does not.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] 1
    }
}
proc is_flop {cell} {
    global macros
    expr {![dict exists $macros [get_full_name $cell]] && ![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]}
}
set flops {}
foreach pin [all_registers -clock_pins] {
    if {[is_flop [get_cells -of_objects $pin]]} {
        lappend flops [get_full_name $pin]
    }
}
set srams {}
foreach name [dict keys $macros] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        if {[regexp {clk$} [get_property $pin name]]} {
            lappend srams [get_full_name $pin]
        }
    }
}
say "[llength $flops] flops and [llength $srams] SRAM clock pins"

# Find the port registers, by interface
# The first and last flop of each chain count in shift mode alone. Each interface is named by its
# ports' prefix up to the first underscore.
set port_flops {}
set interface_flops [dict create]
dict for {port pins} [port_registers {*}[expr {$mode eq "shift" ? "-chain_ends" : ""}] -by_port] {
    set interface [expr {$port ne "rst_n" && [regexp {^([a-z]+_)} $port -> prefix] ? $prefix : $port}]
    lappend port_flops {*}$pins
    dict lappend interface_flops $interface {*}$pins
}
set port_flops [lsort -unique $port_flops]
say "[llength $port_flops] port registers[expr {$mode eq "shift" ? ", with the first and last flop of each chain" : ""}]"

# Find the ungated spare flops, which the tree builds with the port registers
# They are listed beside the port registers and held to their window, but not counted in their mean.
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set above [$driver getInst]
        if {[string match ICG* [[$above getMaster] getName]]} {
            return [$above getName]
        }
        set net [[$above findITerm A] getNet]
    }
    return ""
}
set port_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [gate_above $inst] eq ""} {
        lappend port_spares "[$inst getName]/CLK"
    }
}
say "[llength $port_spares] ungated spare flops"

# Find the flops that launch into and capture from each SRAM clock pin
# The two-port macro's write pins start with w and its read pins with r, each on its own clock.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {![is_flop $cell]} continue
        set clock [get_pins -quiet -of_objects $cell -filter "name==CLK"]
        if {[llength $clock]} {
            lappend found [get_full_name $clock]
        }
    }
    return $found
}
foreach sram $srams {
    set macro [get_cells -of_objects [get_pins $sram]]
    set clock_name [get_property [get_pins $sram] name]
    set prefix [expr {$clock_name eq "clk" ? "" : [string index $clock_name 0]}]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin name]
        if {[regexp {clk$} $name] || ($prefix ne "" && [string index $name 0] ne $prefix)} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set launching($sram) [lsort -unique [clock_pins_of [get_fanin -to $inputs -startpoints_only -flat]]]
    set capturing($sram) {}
    if {[llength $outputs]} {
        set capturing($sram) [lsort -unique [clock_pins_of [get_fanout -from $outputs -endpoints_only -flat]]]
    }
}

# Read the arrival at every sink in each corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [list [expr {0.5 * ($early + $late)}] $late]
}
proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}
proc span {values} {
    if {![llength $values]} {
        return [list 0.0 0.0 0.0]
    }
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}
foreach corner {slow fast} {
    set unclocked {}
    foreach pin [lsort -unique [concat $flops $srams $port_spares]] {
        set times [arrival $pin $corner]
        if {![llength $times]} {
            lappend unclocked $pin
            continue
        }
        lassign $times nominal($corner,$pin) late($corner,$pin)
    }
    verdict "$corner: every sink clocked" [expr {![llength $unclocked]}] \
        "[llength $unclocked] sinks without a rising clk arrival [join [lrange $unclocked 0 2] {, }]"
}
proc times {kind corner pins} {
    upvar #0 $kind table
    set values {}
    foreach pin $pins {
        if {[info exists table($corner,$pin)]} {
            lappend values $table($corner,$pin)
        }
    }
    return $values
}

foreach corner {slow fast} {
    say ""
    say "corner $corner"

    # Measure insertion at the flops and the SRAM clock pins
    lassign [span [times nominal $corner $flops]] flop_min flop_mean flop_max
    lassign [span [times late $corner $flops]] - - flop_late
    lassign [span [times nominal $corner $srams]] sram_min sram_mean sram_max
    lassign [span [times late $corner $srams]] - - sram_late
    say [format "  flops       min %7.1f  mean %7.1f  max %7.1f  late max %7.1f" $flop_min $flop_mean $flop_max $flop_late]
    say [format "  SRAM pins   min %7.1f  mean %7.1f  max %7.1f  late max %7.1f" $sram_min $sram_mean $sram_max $sram_late]
    if {$corner eq "slow"} {
        set insertion [expr {max($flop_late, $sram_late)}]
        verdict "$corner: insertion" [expr {$insertion <= $spec_insertion}] \
            [format "%.1f ps latest late (derated) arrival, target %.0f" $insertion $spec_insertion]
    }

    # Measure the skew over all sinks
    set all [times nominal $corner [concat $flops $srams]]
    set skew [expr {[llength $all] ? [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] : 0.0}]
    verdict "$corner: global skew" [expr {[llength $all] && $skew <= $spec_skew}] \
        [format "%.1f ps over %d sinks, nominal arrivals, target %.0f" $skew [llength $all] $spec_skew]

    # Compare each SRAM clock pin with its launching and capturing flops
    say [format "  %-52s %7s %7s %7s %7s %7s %7s" "SRAM clock pin" arrival launch lead "lead+-" capture skew]
    set lead_misses {}
    set skew_misses {}
    foreach sram $srams {
        set sram_time $nominal($corner,$sram)
        set launch_times [times nominal $corner $launching($sram)]
        set capture_times [times nominal $corner $capturing($sram)]
        lassign [span $launch_times] launch_min launch_mean launch_max
        set lead [expr {$launch_mean - $sram_time}]
        set lead_spread [expr {max($launch_max - $launch_mean, $launch_mean - $launch_min)}]
        set local 0.0
        foreach time [concat $launch_times $capture_times] {
            set local [expr {max($local, abs($time - $sram_time))}]
        }
        set capture [expr {[llength $capture_times] ? [format %.1f [mean $capture_times]] : "-"}]
        say [format "  %-52s %7.1f %7.1f %7.1f %7.1f %7s %7.1f" $sram $sram_time $launch_mean $lead $lead_spread $capture $local]
        if {![llength $launch_times] || ($corner eq "slow" && ($lead < $spec_lead_min || $lead > $spec_lead_max))} {
            lappend lead_misses [format "%s %.1f" $sram $lead]
        }
        if {$local > $spec_skew} {
            lappend skew_misses [format "%s %.1f" $sram $local]
        }
    }
    if {$corner eq "slow"} {
        verdict "$corner: SRAM lead on launching flops" [expr {![llength $lead_misses]}] \
            "[llength $lead_misses] of [llength $srams] outside $spec_lead_min to $spec_lead_max ps [join [lrange $lead_misses 0 2] {, }]"
    }
    verdict "$corner: SRAM skew to its flops" [expr {![llength $skew_misses]}] \
        "[llength $skew_misses] of [llength $srams] over $spec_skew ps [join [lrange $skew_misses 0 2] {, }]"

    # Hold the port registers to a window around their mean
    set port_times [times nominal $corner $port_flops]
    set port_mean [mean $port_times]
    set outliers {}
    set farthest 0.0
    foreach pin $port_flops {
        if {![info exists nominal($corner,$pin)]} continue
        set distance [expr {$nominal($corner,$pin) - $port_mean}]
        set farthest [expr {max($farthest, abs($distance))}]
        if {abs($distance) > $spec_port_window} {
            lappend outliers [list $pin [format %+.1f $distance] [expr {abs($distance)}]]
        }
    }
    set outliers [lmap item [lsort -real -decreasing -index 2 $outliers] { format "%s %s" {*}[lrange $item 0 1] }]

    # Show each interface's registers against the common mean
    say [format "  %-10s %9s %7s %7s %7s %7s" interface registers min mean max spread]
    foreach interface [lsort [dict keys $interface_flops]] {
        lassign [span [times nominal $corner [lsort -unique [dict get $interface_flops $interface]]]] low average high
        say [format "  %-10s %9d %7.1f %7.1f %7.1f %7.1f" $interface \
            [llength [lsort -unique [dict get $interface_flops $interface]]] $low $average $high [expr {$high - $low}]]
    }
    verdict "$corner: port registers" [expr {[llength $port_times] && ![llength $outliers]}] \
        [format "%d registers, nominal mean %.1f, farthest %.1f ps, %d outside %.0f ps %s" [llength $port_times] $port_mean \
            $farthest [llength $outliers] $spec_port_window [join [lrange $outliers 0 2] ", "]]

    # Hold the port registers to the mean arrival of all registers
    # Sign-off counts from that mean and allows 5% of the period. The faster grade keeps a margin
    # inside it, since its 5% is only 41.65 ps.
    set register_mean [mean [times nominal $corner [concat $flops $srams]]]
    set farthest_register ""
    set farthest_distance 0.0
    foreach pin $port_flops {
        if {![info exists nominal($corner,$pin)]} continue
        set distance [expr {$nominal($corner,$pin) - $register_mean}]
        if {$farthest_register eq "" || abs($distance) > abs($farthest_distance)} {
            set farthest_register $pin
            set farthest_distance $distance
        }
    }
    set period [get_property [get_clocks clk] period]
    verdict "$corner: port registers to all" [expr {[llength $port_times] && abs($farthest_distance) <= $spec_port_to_registers}] \
        [format "all registers' nominal mean %.1f, farthest port register %s %+.1f ps, target %.0f, sign-off 5%% of %.0f is %.2f" \
            $register_mean $farthest_register $farthest_distance $spec_port_to_registers $period [expr {0.05 * $period}]]

    # Show the ungated spare flops against the port registers' mean
    if {[llength $port_spares]} {
        say [format "  %-52s %7s %7s" "ungated spare flop" arrival "to mean"]
        set spare_outliers {}
        foreach pin $port_spares {
            if {![info exists nominal($corner,$pin)]} {
                lappend spare_outliers "$pin unclocked"
                continue
            }
            set distance [expr {$nominal($corner,$pin) - $port_mean}]
            say [format "  %-52s %7.1f %+7.1f" $pin $nominal($corner,$pin) $distance]
            if {abs($distance) > $spec_port_window} {
                lappend spare_outliers [format "%s %+.1f" $pin $distance]
            }
        }
        verdict "$corner: ungated spare flops" [expr {![llength $spare_outliers]}] \
            "[llength $port_spares] flops, [llength $spare_outliers] outside the port registers' $spec_port_window ps [join [lrange $spare_outliers 0 2] {, }]"
    }
    if {$mode eq "func"} {
        verdict "$corner: clock at the notch" [expr {[llength $port_times] && abs($port_mean - $handoff_port_mean($corner)) <= $handoff_port_window}] \
            [format "port register nominal mean %.1f ps, handed off at %.1f, within %.0f" $port_mean $handoff_port_mean($corner) $handoff_port_window]
    }
}

# Write the report, and repeat the verdicts after the tables
say ""
say "summary"
foreach line $verdicts {
    say $line
}
if {$failures} {
    say "clock_report: FAIL, $failures checks missed in mode $mode"
} else {
    say "clock_report: PASS in mode $mode"
}
set file [open $report_path w]
puts $file [join $lines "\n"]
close $file
exit [expr {$failures ? 1 : 0}]
