# Worst paths of one mode and corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
    error "worst_paths: no corner $corner, only [dict keys $processes]"
}
set process [dict get $processes $corner]
set count $::env(PATHS_COUNT)

# Read the layouts and this corner's cells alone
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
set_thread_count $threads

# Time extracted wires, or placement estimates where no parasitics are given
read_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Place a pin: its instance's centre, or the port's pin shape
proc pin_place {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Read the rising clock arrival at a path's launching register, late for setup and early for hold
proc clock_arrival {pin side} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set instance [get_full_name [$pin instance]]
    foreach name {CLK clk rclk wclk} {
        set clock_pin [get_pins -quiet $instance/$name]
        if {![llength $clock_pin]} continue
        with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "worst_paths: no rising clk arrival at [get_full_name $clock_pin]"
        }
        return [expr {$side eq "max" ? $late : $early}]
    }
    return ""
}

# Give the names of the pins on a register's clock path from the clock port, each cell's input
# and output with the wires between them
proc clock_path {clock_pin} {
    set pins [list [get_full_name $clock_pin]]
    set pin $clock_pin
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return [linsert $pins 0 [get_full_name [lindex $ports 0]]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet -of_objects $cell -filter "name==A"]
        if {![llength $input]} {
            set input [get_pins -quiet -of_objects $cell -filter "name==CLK"]
        }
        if {![llength $input]} break
        set pins [linsert $pins 0 [get_full_name $input] [get_full_name $driver]]
        set pin $input
    }
    error "worst_paths: the clock of [get_full_name $clock_pin] does not trace back to a port"
}

# Give the early and late rising clk arrival at a pin or port
proc early_late {name} {
    with_output_to_variable text [list report_arrival -digits 3 $name]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "worst_paths: no rising clk arrival at $name"
    }
    list $early $late
}

proc pin_cell {name} {
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    get_property [get_cells -of_objects [get_pins $name]] ref_name
}

# Print the launch and capture clock paths stage by stage, and the point where they part
# Setup takes the late arrival at launch and the early one at capture, hold the other way round.
# The timer gives back the spread between early and late up to the parting point, so only the
# branches below it cost the check anything.
proc compare_clock_paths {side launch_pin capture_pin crpr} {
    set launch [clock_path $launch_pin]
    set capture [clock_path $capture_pin]
    set common 0
    while {$common < min([llength $launch], [llength $capture]) && [lindex $launch $common] eq [lindex $capture $common]} {
        incr common
    }
    set last [lindex $launch $common-1]
    set launch_late [expr {$side eq "max"}]
    puts "  clock paths, ps: arrival as the check takes it, step, midway between early and late"
    set previous 0.0
    foreach pin [lrange $launch 0 $common-1] {
        lassign [early_late $pin] early late
        set time [expr {$launch_late ? $late : $early}]
        puts [format "    common   %-58s %-22s %7.1f %7.1f  %7.1f" $pin [pin_cell $pin] $time \
            [expr {$time - $previous}] [expr {0.5 * ($early + $late)}]]
        set previous $time
    }
    lassign [early_late $last] parting_early parting_late
    set parting_middle [expr {0.5 * ($parting_early + $parting_late)}]
    set branches {}
    foreach branch {launch capture} pins [list [lrange $launch $common end] [lrange $capture $common end]] {
        set take_late [expr {($branch eq "launch") == $launch_late}]
        set previous [expr {$take_late ? $parting_late : $parting_early}]
        set start $previous
        foreach pin $pins {
            lassign [early_late $pin] early late
            set time [expr {$take_late ? $late : $early}]
            puts [format "    %-8s %-58s %-22s %7.1f %7.1f  %7.1f" $branch $pin [pin_cell $pin] $time \
                [expr {$time - $previous}] [expr {0.5 * ($early + $late)}]]
            set previous $time
        }
        lappend branches [expr {$previous - $start}] [expr {0.5 * ($early + $late) - $parting_middle}]
    }
    lassign $branches launch_branch launch_middle capture_branch capture_middle
    puts [format "  parting at %s after %d common cells, pessimism removed %s ps" $last [expr {($common - 1) / 2}] $crpr]
    puts [format "  below it launch %.1f ps, capture %.1f ps, capture minus launch %+.1f ps; midway between early and late %+.1f ps" \
        $launch_branch $capture_branch [expr {$capture_branch - $launch_branch}] [expr {$capture_middle - $launch_middle}]]
}

proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

# Find the pins of a stage's pattern, or the ports where it names no pin. A pattern that
# matches nothing stops the report, since a renamed register would otherwise drop its stage.
proc stage_pins {label pattern} {
    set found [get_pins -quiet $pattern]
    if {![llength $found] && [string first / $pattern] < 0} {
        set found [get_ports -quiet $pattern]
    }
    if {![llength $found]} {
        error "worst_paths: stage $label: $pattern matches no pin or port"
    }
    return $found
}

# Read the stages of a file: a label, the endpoint patterns and optional start point patterns a line
proc read_stages {file} {
    set stages {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[catch {llength $line} words] || $words < 2 || $words > 3} {
            close $channel
            error "worst_paths: $file: a stage is a label, endpoints and optional start points: $line"
        }
        lassign $line label to from
        lappend stages $label $to $from
    }
    close $channel
    if {![llength $stages]} {
        error "worst_paths: $file holds no stage"
    }
    return $stages
}

# Find the worst path into each stage of a file
proc stage_paths {side file} {
    set ends {}
    foreach {label to from} [read_stages $file] {
        set to_pins {}
        foreach pattern $to {
            lappend to_pins {*}[stage_pins $label $pattern]
        }
        set options [list -to $to_pins]
        set from_pins {}
        foreach pattern $from {
            lappend from_pins {*}[stage_pins $label $pattern]
        }
        if {[llength $from_pins]} {
            lappend options -from $from_pins
        }
        set paths [sta::find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "worst_paths: stage $label: no $side path into its [llength $to_pins] endpoints"
        }
        set worst [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $paths] 0]
        puts [format "stage %s: %d endpoints, %s start points" $label [llength $to_pins] \
            [expr {[llength $from_pins] ? [llength $from_pins] : "any"}]]
        lappend ends [list $label $worst]
    }
    return $ends
}

proc clock_pin_of {instance} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $instance]/$name]
        if {[llength $pin]} {
            return $pin
        }
    }
    return ""
}

# Describe each endpoint's worst path, the worst path between each pair of pins in a file, or the
# worst path into each stage of a file
proc describe {side} {
    global count
    set ends {}
    if {[info exists ::env(PATHS_ENDS)] && $::env(PATHS_ENDS) ne ""} {
        set ends [stage_paths $side $::env(PATHS_ENDS)]
    } elseif {[info exists ::env(PATHS_PAIRS)] && $::env(PATHS_PAIRS) ne ""} {
        set channel [open $::env(PATHS_PAIRS)]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line from to
            foreach end [sta::find_timing_paths -path_delay $side -from [get_pins $from] -to [get_pins $to]] {
                lappend ends [list "" $end]
            }
        }
        close $channel
    } else {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
            lappend ends [list "" $end]
        }
    }
    set summary {}
    set rank 0
    foreach labelled $ends {
        lassign $labelled label end
        incr rank
        set points [$end points]
        set cell_delay 0.0
        set net_delay 0.0
        set depth 0
        set length 0.0
        set previous ""
        foreach point $points {
            set pin [$point pin]
            set arrival [$point arrival]
            if {$previous ne ""} {
                set step [expr {$arrival - $previous_arrival}]
                if {[owner $pin] eq [owner $previous]} {
                    set cell_delay [expr {$cell_delay + $step}]
                    incr depth
                } else {
                    set net_delay [expr {$net_delay + $step}]
                    lassign [pin_place $previous] x0 y0
                    lassign [pin_place $pin] x1 y1
                    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
                }
            }
            set previous $pin
            set previous_arrival $arrival
        }
        set start [[lindex $points 0] pin]
        set finish [$end pin]
        lassign [pin_place $start] start_x start_y
        lassign [pin_place $finish] end_x end_y
        set data [expr {$cell_delay + $net_delay}]
        set wire_share [expr {$data > 0 ? 100.0 * $net_delay / $data : 0.0}]
        set launch [clock_arrival $start $side]
        set capture [picoseconds [$end target_clk_delay]]
        if {$launch eq ""} {
            set skew "-"
            set launch "-"
        } else {
            set skew [format %.1f [expr {$capture - $launch}]]
            set launch [format %.1f $launch]
        }
        puts [format "%s %s  slack %s ps" $side [expr {$label eq "" ? $rank : $label}] [picoseconds [$end slack]]]
        puts [format "  from %-60s (%6.1f, %6.1f)" [get_full_name $start] $start_x $start_y]
        puts [format "  to   %-60s (%6.1f, %6.1f)" [get_full_name $finish] $end_x $end_y]
        puts [format "  cells %d, cell delay %s ps, wire delay %s ps (%.0f%%), pin-to-pin length %.1f um" \
            $depth [picoseconds $cell_delay] [picoseconds $net_delay] $wire_share $length]
        puts "  clock at launch $launch ps, at capture $capture ps, capture minus launch $skew ps"
        if {$launch ne "-" && ![$finish is_top_level_port]} {
            set launch_clock [clock_pin_of [$start instance]]
            set capture_clock [clock_pin_of [$finish instance]]
            if {[llength $launch_clock] && [llength $capture_clock]} {
                compare_clock_paths $side $launch_clock $capture_clock [picoseconds [expr {abs([$end check_crpr])}]]
            }
        }
        if {$label ne ""} {
            lappend summary [format "%-14s %8s %5d %8.1f  %s -> %s" $label [picoseconds [$end slack]] $depth $length \
                [get_full_name $start] [get_full_name $finish]]
        }
    }
    if {$rank == 0} {
        error "worst_paths: no $side path found"
    }

    # Sum up the stages, one line each
    if {[llength $summary]} {
        puts "$side stages: label, slack ps, cells, pin-to-pin um, start -> end"
        foreach line $summary {
            puts "  $line"
        }
    }
}

puts "worst paths: $::env(PATHS_DB), $corner corner, [file tail $::env(PATHS_SDC)]"
report_wns
report_worst_slack -max
report_worst_slack -min
describe $::env(PATHS_SIDE)
