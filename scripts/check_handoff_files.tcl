# Hand-off netlist and GDS against the files that sign-off reads

set root [file dirname [file dirname [file normalize [info script]]]]

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}
proc give_up {reason} {
    puts "check_handoff_files: FAIL, $reason"
    exit 1
}
foreach variable {CHECK_HANDOFF CHECK_FINAL CHECK_CONFIG CHECK_SCRATCH} {
    if {![info exists ::env($variable)]} {
        give_up "$variable is not set"
    }
}
set handoff $::env(CHECK_HANDOFF)
set final $::env(CHECK_FINAL)
foreach path [list $::env(CHECK_CONFIG) $handoff/iqt.v $handoff/iqt.gds $final.v $final.def] {
    if {![file readable $path]} {
        give_up "no readable $path"
    }
}

# Read the files that the sign-off configuration names
set channel [open $::env(CHECK_CONFIG)]
set section ""
set files [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> section]} continue
    if {$section eq "files" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
        dict set files $key [file join $root $value]
    }
}
close $channel
foreach key {def gds} {
    if {![dict exists $files $key] || ![file readable [dict get $files $key]]} {
        give_up "[file tail $::env(CHECK_CONFIG)] names no readable \[files\] $key"
    }
}
puts "check_handoff_files: sign-off reads [dict get $files def] and [dict get $files gds]"

proc real {path} {
    file normalize [file join [file dirname [file normalize $path]] [file readlink $path]]
}
proc resolved {path} {
    set path [file normalize $path]
    while {[file type $path] eq "link"} {
        set path [real $path]
    }
    return $path
}
proc digest {path} {
    lindex [exec sha256sum $path] 0
}

# Check that sign-off derives its netlist from the final stage's DEF
verdict "sign-off reads the final DEF" [expr {[resolved [dict get $files def]] eq [resolved $final.def]}] \
    "[file tail [dict get $files def]], final stage [file tail $final.def]"

# Compare the netlist with the final stage's
set netlist_digest [digest $handoff/iqt.v]
set final_digest [digest $final.v]
verdict "netlist is the final stage's" [expr {$netlist_digest eq $final_digest}] \
    "sha256 [string range $netlist_digest 0 15] against [string range $final_digest 0 15]"

# Compare its connections with a netlist written from sign-off's DEF
# Both writers list the same statements, but order wires and connections differently, so each
# statement is compared with its connections sorted.
source $root/flow/libraries.tcl
read_def [dict get $files def]
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
file mkdir $::env(CHECK_SCRATCH)
set from_def $::env(CHECK_SCRATCH)/iqt.from_def.v
write_verilog -remove_cells $physical_only $from_def

proc statements {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set result {}
    foreach statement [split [regsub -all {\s+} $text " "] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set open [string first "(" $statement]
        if {$open > 0 && ![regexp {^(module|wire|input|output|inout|assign)\M} $statement]} {
            set head [string range $statement 0 $open]
            set inner [string trim [string range $statement $open+1 end-1]]
            set inner [string range $inner [string equal [string index $inner 0] "."] end-[string equal [string index $inner end] ")"]]
            set connections [split [regsub -all {\), \.} $inner "\x01"] "\x01"]
            set statement "$head [lsort $connections]"
        }
        lappend result $statement
    }
    lsort $result
}
set written [statements $handoff/iqt.v]
set derived [statements $from_def]
set differing 0
foreach a $written b $derived {
    if {$a ne $b} {
        if {!$differing} {
            puts "     first difference: [string range $a 0 100]"
            puts "     against:          [string range $b 0 100]"
        }
        incr differing
    }
}
set instances [llength [lsearch -all -regexp $written {^\S+ \S+ \(}]]
verdict "netlist matches sign-off's DEF" [expr {[llength $written] > 0 && $differing == 0}] \
    "[llength $written] statements, $instances with connections, $differing differ"

# Compare the GDS with the one that DRC and LVS read
set gds_digest [digest $handoff/iqt.gds]
set signoff_digest [digest [dict get $files gds]]
verdict "GDS is sign-off's" [expr {$gds_digest eq $signoff_digest}] \
    "sha256 [string range $gds_digest 0 15] against [string range $signoff_digest 0 15], [file size $handoff/iqt.gds] bytes"

if {$failures} {
    puts "check_handoff_files: FAIL, $failures checks missed"
    exit 1
}
puts "check_handoff_files: PASS"
