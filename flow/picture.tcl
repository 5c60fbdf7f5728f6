# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw the macros, the ports and the signal wires, without supply nets, fill and tracks.
# A placed design, which has no wires yet, shows its placement density instead.
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Tracks/Pref" false
    "Tracks/Non Pref" false
    "Misc/Instances/names" false
} {
    lappend options -display_option [list $control $value]
}
if {$::env(PICTURE_DENSITY)} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width $::env(PICTURE_PIXELS) {*}$options $::env(PICTURE_PNG)
