# Written constraints of one mode against the final layout

set root [file dirname [file dirname [file normalize [info script]]]]

# Name what a standalone file must not contain
set foreign_patterns {
    {(^|[;\{\[])\s*source\M} "a source command"
    {/opt/signoff} "the sign-off installation"
    {\m(at_mean_arrival|mean_clock_arrival|clock_arrival::)} "a sign-off helper"
}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}
proc give_up {reason} {
    puts "check_handoff_sdc: FAIL, $reason"
    exit 1
}
foreach variable {CHECK_SDC CHECK_COMMITTED_SDC CHECK_DEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        give_up "no readable $variable"
    }
}
if {![info exists ::env(CHECK_PERIOD)] || ![string is double -strict $::env(CHECK_PERIOD)]} {
    give_up "no clock period in ps as CHECK_PERIOD"
}
set sdc $::env(CHECK_SDC)
puts "check_handoff_sdc: [file normalize $sdc], clock period $::env(CHECK_PERIOD) ps"

# Scan the written file
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $::env(CHECK_COMMITTED_SDC)]
set committed [read $channel]
close $channel
set needs_reference [regexp {\mat_mean_arrival\M} $committed]

set foreign {}
set delays {}
set number 0
foreach line $lines {
    incr number
    foreach {pattern meaning} $foreign_patterns {
        if {[regexp $pattern $line]} {
            lappend foreign "line $number, $meaning"
        }
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay)\M} $line -> command]} {
        lappend delays [list $number $command $line]
    }
}
verdict "stands alone" [expr {![llength $foreign]}] \
    "[llength $lines] lines, [expr {[llength $foreign] ? [join [lrange $foreign 0 3] {; }] : "nothing sourced or taken from sign-off"}]"

# Check every port delay
set unreadable {}
set no_reference {}
set pins {}
set covered [dict create]
foreach delay $delays {
    lassign $delay number command line
    set value [regexp {\s-?[0-9]+(\.[0-9]+)?(\s|$)} $line]
    set port_found [regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]
    set bound [regexp -- {\s-(max|min)\M} $line -> which]
    if {!$value || !$port_found || ![regexp -- {-clock } $line]} {
        lappend unreadable $number
        continue
    }
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict set pins $pin 1
    } elseif {$needs_reference} {
        lappend no_reference $number
    }
    foreach side [expr {$bound ? [list $which] : {max min}}] {
        dict set covered "$command $port $side" 1
    }
}
verdict "port delays have numbers" [expr {[llength $delays] > 0 && ![llength $unreadable]}] \
    "[llength $delays] delays, unreadable lines: [expr {[llength $unreadable] ? [lrange $unreadable 0 5] : "none"}]"
verdict "port delays have a reference" [expr {![llength $no_reference]}] \
    "reference pin needed: [expr {$needs_reference ? "yes" : "no"}], lines without one: [expr {[llength $no_reference] ? [lrange $no_reference 0 5] : "none"}]"

# Read the final layout
source $root/flow/libraries.tcl
read_def $::env(CHECK_DEF)
puts "check_handoff_sdc: layout [file normalize $::env(CHECK_DEF)]"
set block [ord::get_db_block]

# Find each reference pin in the final netlist
set absent {}
foreach pin [dict keys $pins] {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
        lappend absent $pin
    }
}
verdict "reference pins exist" [expr {(!$needs_reference || [dict size $pins] > 0) && ![llength $absent]}] \
    "[dict size $pins] pins [lrange [dict keys $pins] 0 1], absent: [expr {[llength $absent] ? [lrange $absent 0 3] : "none"}]"

# Check that every port but the clock has both bounds
set unbounded {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    set command [expr {[$bterm getIoType] eq "OUTPUT" ? "set_output_delay" : "set_input_delay"}]
    foreach side {max min} {
        if {![dict exists $covered "$command $name $side"]} {
            lappend unbounded "$name -$side"
        }
    }
}
verdict "every port bounded" [expr {![llength $unbounded]}] \
    "ports without a delay: [expr {[llength $unbounded] ? [lrange $unbounded 0 5] : "none"}]"

# Read the file and catch every message about it
set messages ""
set status [catch {with_output_to_variable messages [list read_sdc $sdc]} result]
set complaints [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
if {$status || [string trim $result] ne ""} {
    lappend complaints [string trim $result]
}
foreach complaint [lrange $complaints 0 5] {
    puts "     $complaint"
}
verdict "reads without a message" [expr {![llength $complaints]}] \
    "[llength $complaints] warnings or errors from read_sdc"
set clocks [lmap clock [all_clocks] { get_name $clock }]
verdict "clock defined" [expr {[llength $clocks] > 0}] "clocks: [expr {[llength $clocks] ? $clocks : "none"}]"

# Check the period of the grade or mode
set clock [get_clocks -quiet clk]
set period [expr {[llength $clock] ? [get_property $clock period] : "none"}]
verdict "clock period" [expr {[string is double -strict $period] && abs($period - $::env(CHECK_PERIOD)) < 0.001}] \
    "clk period $period ps, expected $::env(CHECK_PERIOD) ps"

if {$failures} {
    puts "check_handoff_sdc: FAIL, [file tail $sdc], $failures checks missed"
    exit 1
}
puts "check_handoff_sdc: PASS, [file tail $sdc]"
