# Scan chains stitched by location

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb

set block [ord::get_db_block]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $flops]} {
    error "scan: no scan flops to stitch"
}

# Tell whether a flop is clocked through a clock gate
proc gated {flop} {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# Put the first and last free-running flops of a chain at its ends
# A chain's ends are port registers in shift, which stay on the free clock at the notch. A spare
# flop never ends a chain, since an ECO that uses it must leave the chain's ends alone.
proc chain_with_free_ends {chain} {
    set free [lmap flop $chain { if {![gated $flop] && ![string match spare_* [$flop getName]]} { set flop } else continue }]
    if {[llength $free] < 2} {
        error "scan: a chain has fewer than two free-running flops for its ends"
    }
    set first [lindex $free 0]
    set last [lindex $free end]
    set inner [lmap flop $chain { if {$flop ne $first && $flop ne $last} { set flop } else continue }]
    return [concat [list $first] $inner [list $last]]
}

# Split the flops into strips of equal count from west to east
# Each chain runs north through the west half of its strip and back south through the
# east half, so that it starts and ends near its ports on the south edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [chain_with_free_ends [lmap flop [concat $north $south] { lindex $flop 0 }]]
}

# Find or make the net on a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop [lindex $chains $chain] {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Move the scan output off its tie and onto the last flop's output
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

# Remove the tie logic that drove the scan outputs and now drives nothing
# Spare gates drive nothing too, and stay, since they are dont_touch.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {![drives_nothing $inst]} continue
        set nets [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
        set found 1
    }
}
puts "scan: removed $removed cells left without loads"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
