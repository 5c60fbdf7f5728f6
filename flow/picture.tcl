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

# Draw the macros, the ports and the placement density, without supply nets and tracks
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Tracks/Pref" false
    "Tracks/Non Pref" false
    "Misc/Instances/names" false
    "Heat Maps/Placement Density" true
} {
    lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_PIXELS) {*}$options $::env(PICTURE_PNG)
