# Scan chains of a layout netlist
# Usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS OUTPUT

lassign $argv netlist_path chain_count output_path
if {$output_path eq ""} {
    puts stderr "usage: scan_chains.tcl NETLIST CHAINS OUTPUT"
    exit 2
}

# Read the netlist into sinks by net and pins by instance
puts "scan_chains: reading $netlist_path"
set file [open $netlist_path]
set text [read $file]
close $file

set instances 0
set scan_flops {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        lappend sinks($source) [list assign $target]
        continue
    }
    if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} continue
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    incr instances
    set master_of($name) $master
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trim $net]
        if {$net eq ""} continue
        set net_of($name,$pin) $net
        lappend sinks($net) [list $name $pin]
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $name
    }
}
puts "scan_chains: $instances instances, [llength $scan_flops] scan flops"

# Find the scan inputs and ports that a net reaches through buffers and inverters
# Returns a list of {kind target parity} where kind is flop or port.
proc reached {start} {
    global sinks master_of net_of
    set found {}
    set queue [list [list $start 0]]
    set seen [dict create $start 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $parity]
        }
        if {![info exists sinks($net)]} continue
        foreach sink $sinks($net) {
            lassign $sink name pin
            if {$name eq "assign"} {
                set next $pin
                set next_parity $parity
            } elseif {$pin eq "SI"} {
                lappend found [list flop $name $parity]
                continue
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master_of($name) -> kind]} {
                if {![info exists net_of($name,Y)]} continue
                set next $net_of($name,Y)
                set next_parity [expr {$kind in {INV CKINV} ? !$parity : $parity}]
            } else {
                continue
            }
            if {![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue [list $next $next_parity]
            }
        }
    }
    return $found
}

# Follow each chain from scan_in to scan_out
set failures 0
set stitched 0
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversion 0
    set on_chain [dict create]
    set problem ""
    while {1} {
        set found [reached $net]
        set flops [lsearch -all -inline -index 0 $found flop]
        set ports [lsearch -all -inline -index 0 $found port]
        if {[llength $ports]} {
            lassign [lindex $ports 0] - port parity
            if {$port ne "scan_out\[$chain\]" || [llength $ports] > 1} {
                set problem "reaches [join [lmap item $ports {lindex $item 1}] {, }]"
            } elseif {[llength $flops]} {
                set problem "flop [lindex $flops 0 1] also hangs on the chain's output"
            } elseif {$length == 0} {
                set problem "scan_in reaches scan_out without a flop"
            } else {
                set inversion [expr {$inversion ^ $parity}]
            }
            break
        }
        if {[llength $flops] != 1} {
            set problem "[llength $flops] scan inputs follow flop $length"
            break
        }
        lassign [lindex $flops 0] - flop parity
        if {[dict exists $on_chain $flop]} {
            set problem "loops back to $flop"
            break
        }
        dict set on_chain $flop 1
        incr length

        # Count the flop's own inversion, since SDFH has only QN
        set inversion [expr {$inversion ^ $parity ^ 1}]
        if {![info exists net_of($flop,QN)]} {
            set problem "stops at $flop, whose QN is open"
            break
        }
        set net $net_of($flop,QN)
    }
    if {$problem ne ""} {
        puts "scan_chains: FAIL chain $chain after $length flops: $problem"
        incr failures
        continue
    }
    puts "scan_chains: chain $chain has $length flops, inversion $inversion"
    lappend lines "$chain $length $inversion"
    incr stitched $length
}

# Require every scan flop on a chain
if {$stitched != [llength $scan_flops]} {
    puts "scan_chains: FAIL $stitched of [llength $scan_flops] scan flops are on a chain"
    incr failures
}
if {$failures} {
    exit 1
}

# Write each chain's index, length and inversion, which is 1 where scan_out gives the complement of scan_in
set file [open $output_path w]
puts $file [join $lines "\n"]
close $file
puts "scan_chains: $stitched flops on $chain_count chains, written to $output_path"
