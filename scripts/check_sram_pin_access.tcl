# Supply shapes at SRAM signal pins

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/sram_pin_access.tcl

set pin_layer M4
set checked_layers {M4 M5}

# Read the layout
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
puts "sram_pin_access: checking [file normalize $source]"

# Derive the distance on each layer
set distances {}
foreach layer $checked_layers {
    set terms [pin_access_distance $tech $layer $pin_layer]
    print_pin_access_distance $terms $dbu
    dict set distances $layer [dict get $terms distance]
}

# Find the access regions of every SRAM signal pin
set macros [sram_access_regions $block $distances]
set pin_count 0
foreach macro $macros {
    incr pin_count [expr {[llength [lindex $macro 2]] / [llength $checked_layers]}]
}
puts "sram_pin_access: $pin_count signal pins on [llength $macros] SRAMs"
if {!$pin_count} {
    puts "sram_pin_access: FAIL, no SRAM signal pin found"
    exit 1
}

# Collect the supply straps and via pads in those regions
set supply_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            incr supply_count
            if {![llength [access_region_hits $macros "" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set kind [expr {$via ne "NULL" ? [$via getName] : [[$sbox getTechVia] getName]}]
                set boxes [$sbox getViaBoxes]
            } else {
                set kind strap
                set boxes [list $sbox]
            }
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                foreach hit [access_region_hits $macros $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lassign $hit instance pin region_layer rxl ryl rxh ryh
                    set distance [dict get $distances $layer]
                    set gap [expr {max([$box xMin] - $rxh, $rxl - [$box xMax], [$box yMin] - $ryh, $ryl - [$box yMax]) + $distance}]
                    lappend found($instance/$pin) [list [expr {max($gap, 0)}] [$net getName] $kind $layer \
                        [expr {$rxl + $distance}] [expr {$ryl + $distance}]]
                }
            }
        }
    }
}
puts "sram_pin_access: $supply_count supply shapes searched"
if {!$supply_count} {
    puts "sram_pin_access: FAIL, the layout has no supply shapes"
    exit 1
}

# List every pin with a supply shape within the distance
foreach name [lsort -dictionary [array names found]] {
    set nearest [lindex [lsort -real -index 0 $found($name)] 0]
    lassign $nearest gap net kind layer x y
    puts [format "pin %s at (%.3f, %.3f): %d supply shapes within reach, nearest %s %s on %s at %.3f um" \
        $name [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $found($name)] $net $kind $layer [expr {$gap / $dbu}]]
}

set listed [array size found]
set layers [join $checked_layers " or "]
if {$listed} {
    puts "sram_pin_access: FAIL, $listed of $pin_count SRAM signal pins have a supply via or strap within reach on $layers"
    exit 1
}
puts "sram_pin_access: PASS, none of $pin_count SRAM signal pins has a supply via or strap within reach on $layers"
