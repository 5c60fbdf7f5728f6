# Setup slack by path class and unit

source [file join [file dirname [info script]] .. flow libraries.tcl]

# Read the layout with extracted wires, or placement estimates where no parasitics are given
set database $::env(PATHS_DB)
if {![file readable $database]} {
    error "path_classes: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set parasitics "placement estimates"
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    if {![file readable $::env(PATHS_SPEF)]} {
        error "path_classes: cannot read $::env(PATHS_SPEF)"
    }
    read_spef $::env(PATHS_SPEF)
    set parasitics [file tail $::env(PATHS_SPEF)]
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}

# Propagate the clocks once the tree is built, which leaves the clock port driving buffers alone
set tree 1
foreach load [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction==input"] {
    if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $load] ref_name]]} {
        set tree 0
        break
    }
}
set ::clock_tree_built $tree
read_sdc $::env(PATHS_SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]
puts [format "path classes: %s, %s, clocks %s, period %.0f ps, setup at SS" [file tail $database] $parasitics \
    [expr {$tree ? "propagated" : "ideal before the tree"}] $period]

proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

# Read the stages of the retire read cycle: a label, endpoint patterns and optional start point patterns a line
proc read_stages {file} {
    if {![file readable $file]} {
        error "path_classes: cannot read $file"
    }
    set stages {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[catch {llength $line} words] || $words < 2 || $words > 3} {
            close $channel
            error "path_classes: $file: a stage is a label, endpoints and optional start points: $line"
        }
        lappend stages [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
    close $channel
    if {![llength $stages]} {
        error "path_classes: $file holds no stage"
    }
    return $stages
}

# Find the pins or ports of a class's patterns. A pattern that matches nothing stops the report,
# since a renamed register would otherwise leave its class quietly empty.
proc class_pins {label patterns} {
    set found {}
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins] && [string first / $pattern] < 0} {
            set pins [get_ports -quiet $pattern]
        }
        if {![llength $pins]} {
            error "path_classes: class $label: $pattern matches no pin or port"
        }
        lappend found {*}$pins
    }
    return $found
}

# Collect the endpoints, leaving out scan inputs, which capture nothing while scan_en is held low
set endpoints {}
set scan_inputs 0
foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SI"} {
        incr scan_inputs
        continue
    }
    lappend endpoints $pin
}
puts "path classes: [llength $endpoints] endpoints, $scan_inputs scan inputs left out"

# Read each endpoint's worst slack. An endpoint that no constraint reaches stops the report.
set untimed {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    set slack [picoseconds [$pin slack max]]
    if {$slack > 1e6} {
        lappend untimed $name
        continue
    }
    set worst($name) $slack
    set unit "top"
    regexp {^(u_[^.]+)\.} $name -> unit
    set unit_of($name) $unit
}
if {[llength $untimed]} {
    error "path_classes: [llength $untimed] endpoints have no timed path: [lrange $untimed 0 4]"
}

# List the classes: label, endpoint pins, and start points where only paths from them count
set classes {}
lappend classes "lane accumulators" [class_pins accumulators {u_pass_*.g_lanes*.u_lane.total*/D u_pass_*.g_lanes*.u_lane.difference*/D}] {}
lappend classes "lane products" [class_pins products {u_pass_*.g_lanes*.u_lane.product*/D}] {}
lappend classes "dequantizer stages" [class_pins dequantizer {u_dequant.gen_s*.stage_register*/D}] {}
set retire_stages [read_stages $::env(PATHS_STAGES)]
foreach {label to from} $retire_stages {
    set from_pins {}
    if {[llength $from]} {
        set from_pins [class_pins "retire $label" $from]
    }
    lappend classes "retire $label" [class_pins "retire $label" $to] $from_pins
}
set inputs [lmap port [all_inputs] { if {[get_name $port] eq "clk"} continue else { set port } }]
lappend classes "input ports" $endpoints $inputs
lappend classes "output ports" [all_outputs] {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
if {![llength $macros]} {
    error "path_classes: the layout holds no SRAM macro"
}
lappend classes "SRAM inputs" [get_pins -of_objects $macros -filter "direction==input"] {}
lappend classes "SRAM outputs" $endpoints $macros

# Give the worst slack from the start points to each endpoint they reach
proc slack_from {from to} {
    set slacks [dict create]
    set paths [sta::find_timing_paths -path_delay max -from $from -to $to -group_path_count [llength $to] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set name [get_full_name [$path pin]]
        set slack [picoseconds [$path slack]]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# Place each endpoint in the first class that takes it. Retire stages that share endpoints, such as
# the read and the select into the output register, each take those whose worse path is their own.
set class_names {}
foreach {label to from} $classes {
    lappend class_names $label
    set taken($label) {}
    set candidates [lmap pin $to { if {[info exists worst([get_full_name $pin])]} { set pin } else continue }]
    if {[llength $from]} {
        set slacks [slack_from $from $candidates]
    } else {
        set slacks [dict create]
        foreach pin $candidates {
            set name [get_full_name $pin]
            dict set slacks $name $worst($name)
        }
    }
    dict for {name slack} $slacks {
        if {[info exists class_of($name)]} {
            set held $class_of($name)
            if {![string match "retire *" $label] || ![string match "retire *" $held] || $slack >= $class_slack($name)} continue
            set taken($held) [lsearch -all -inline -not -exact $taken($held) $name]
        }
        set class_of($name) $label
        set class_slack($name) $slack
        lappend taken($label) $name
    }
    set reached($label) [dict size $slacks]
    set own_worst($label) [lindex [lsort -real [dict values $slacks]] 0]
    set own_text -
    if {$reached($label)} {
        set own_text [format %+.1f $own_worst($label)]
    }
    puts "path classes: $label reaches $reached($label) endpoints, worst $own_text ps, and takes [llength $taken($label)]"
}

# Put the rest in other, by unit
set units {u_intake u_dequant u_coefbuf u_pass_row u_pass_col u_resbank u_retire top}
foreach name [array names worst] {
    if {[lsearch -exact $units $unit_of($name)] < 0} {
        lappend units $unit_of($name)
    }
}
foreach unit $units {
    set taken(other.$unit) {}
}
foreach name [lsort [array names worst]] {
    if {![info exists class_of($name)]} {
        set label "other.$unit_of($name)"
        set class_of($name) $label
        set class_slack($name) $worst($name)
        lappend taken($label) $name
    }
}
foreach unit $units {
    lappend class_names other.$unit
}

# Check each class's worst endpoint against a path search of its own. The endpoint's worst slack
# must equal the search's, and a class that counts paths from its start points alone can be no worse.
foreach label $class_names {
    if {![llength $taken($label)]} continue
    set name [lindex [lsort -command {apply {{a b} {
        expr {$::class_slack($a) < $::class_slack($b) ? -1 : $::class_slack($a) > $::class_slack($b)}
    }}} $taken($label)] 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    set path [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    set searched [picoseconds [$path slack]]
    if {abs($searched - $worst($name)) > 0.05 || $class_slack($name) < $searched - 0.05} {
        error "path_classes: $label: $name reads $class_slack($name) ps in its class and $worst($name) ps in all, its path $searched ps"
    }
    puts [format "path classes: %s: %s %+.2f ps, path search %+.2f ps" $label $name $class_slack($name) $searched]
}

# Count the endpoints below 0 and below +20 ps, and find the worst
proc summary {label names slack_var} {
    upvar #0 $slack_var slack
    set negative 0
    set close 0
    set worst ""
    foreach name $names {
        if {$slack($name) < 0} {
            incr negative
        }
        if {$slack($name) < 20} {
            incr close
        }
        if {$worst eq "" || $slack($name) < $slack($worst)} {
            set worst $name
        }
    }
    if {$worst eq ""} {
        set note -
        if {[info exists ::reached($label)] && $::reached($label)} {
            set note [format "its %d endpoints have worse paths in the classes above (own worst %+.1f ps)" \
                $::reached($label) $::own_worst($label)]
        }
        return [format "%-24s %9d %6s %6s %9s  %s" $label 0 - - - $note]
    }
    format "%-24s %9d %6d %6d %+9.1f  %s" $label [llength $names] $negative $close $slack($worst) $worst
}

set heading [format "%-24s %9s %6s %6s %9s  %s" class endpoints "< 0" "< +20" "worst ps" "worst endpoint"]
puts "\nsetup slack by path class"
puts $heading
foreach label $class_names {
    puts [summary $label $taken($label) class_slack]
}
puts [summary "all" [array names worst] worst]

puts "\nsetup slack by unit, every path"
puts [string map {class "unit "} $heading]
foreach unit $units {
    set names [lmap name [array names worst] { if {$unit_of($name) eq $unit} { set name } else continue }]
    puts [summary $unit $names worst]
}
