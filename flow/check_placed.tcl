# Constraint, supply and macro checks of a placed stage

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. constraints port_registers.tcl]

read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set failures {}

# Note every pattern of the constraints' object queries that finds nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::unchecked_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}
foreach line $unmatched {
    puts "check: constraint matches nothing: $line"
}
if {[llength $unmatched]} {
    lappend failures "[llength $unmatched] constraint queries match nothing"
}

# Check that every endpoint is timed, every clock pin clocked and every port delayed
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(FLOW_REPORT)
check_setup -verbose > $setup_report
set lines [split [string trim [read [set channel [open $setup_report]]]] "\n"]
close $channel
if {[llength $lines] > 1 || [string trim [lindex $lines 0]] ne ""} {
    puts "check: constraint gaps, from $setup_report:"
    puts [join [lrange $lines 0 20] "\n"]
    lappend failures "check_setup is not clean"
}

# Check that every supply pin is on a supply net, and that each net is joined
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    puts "check: unconnected supply pins: [lrange $floating 0 9]"
    lappend failures "[llength $floating] unconnected supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check: $net grid: $message"
        lappend failures "$net grid is not joined"
    }
}

# Check that macros lie inside the L, apart and fixed
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set notch_x [expr {round((1.0 - $notch_width_share) * $block_width * $dbu)}]
set notch_y [expr {round((1.0 - $notch_height_share) * $block_height * $dbu)}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend failures "$name reaches into the notch"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Check that the cells are legal
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Find the port registers and the scan chain ends
set port_registers [lmap pin [port_registers] { get_full_name [get_cells -of_objects [get_pins $pin]] }]
set chain_ends {}
set loose_ends {}
dict for {port pins} [port_registers -chain_ends -by_port] {
    if {![string match scan_* $port]} continue
    if {[llength $pins] != 1} {
        lappend loose_ends "$port ([llength $pins] flops)"
    }
    lappend chain_ends {*}[lmap pin $pins { get_full_name [get_cells -of_objects [get_pins $pin]] }]
}
set chain_ends [lsort -unique $chain_ends]
if {![llength $port_registers]} {
    lappend failures "no port register found"
}
if {[llength $loose_ends]} {
    lappend failures "scan ports without exactly one flop: $loose_ends"
}

# Walk each one's clock net back through buffers and inverters to the clock port or a gate
proc clock_source {cell} {
    set pin [get_pins -of_objects [get_cells $cell] -filter "name==CLK"]
    for {set step 0} {$step < 32} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return "no net"
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return "port [get_name [lindex $ports 0]]"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return "[llength $driver] drivers on [get_full_name $net]"
        }
        set driver_cell [get_cells -of_objects $driver]
        set master [get_property $driver_cell ref_name]
        if {[string match ICG* $master]} {
            return "gate [get_full_name $driver_cell]"
        }
        set inputs [get_pins -of_objects $driver_cell -filter "direction==input"]
        set outputs [get_pins -of_objects $driver_cell -filter "direction==output"]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
            return "cell [get_full_name $driver_cell] ($master)"
        }
        set pin $inputs
    }
    return "more than 32 buffers"
}
set gated {}
set other {}
foreach cell [lsort -unique [concat $port_registers $chain_ends]] {
    set kind [expr {$cell in $port_registers ? "port register" : "chain end"}]
    if {$cell in $port_registers && $cell in $chain_ends} {
        set kind "port register and chain end"
    }
    set source [clock_source $cell]
    if {[string match "gate *" $source]} {
        lappend gated "$kind $cell behind [lindex $source 1]"
    } elseif {$source ne "port clk"} {
        lappend other "$kind $cell from $source"
    }
}
puts "check: [llength $port_registers] port registers and [llength $chain_ends] scan chain ends, [llength $gated] behind a clock gate"
foreach line [lrange [concat $gated $other] 0 9] {
    puts "check: clocked through a gate or not from clk: $line"
}
if {[llength $gated]} {
    lappend failures "[llength $gated] port registers or chain ends behind a clock gate"
}
if {[llength $other]} {
    lappend failures "[llength $other] port registers or chain ends not clocked from the clk port"
}

puts "check: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures]} {
    foreach failure $failures {
        puts "check: FAIL $failure"
    }
    exit 1
}
puts "check: PASS constraints, supplies, macros and port register clocks of $::env(FLOW_IN)"
