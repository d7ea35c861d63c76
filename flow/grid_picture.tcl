# Picture of the M8 straps of the routed layout, drawn by openroad's viewer without a screen

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# M8 of the supply nets, with every other layer and the signal wires hidden
set options {}
foreach kind {Signal Clock Reset} {
    lappend options -display_option [list Nets/$kind false]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M8"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
exit
