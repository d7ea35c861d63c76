# Picture of the routed layout, drawn by openroad's viewer without a screen

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# SRAMs and the clock trees' wires, which the signal and supply wires would hide
set hidden {}
foreach kind {Signal Power Ground Reset} {
    lappend hidden -display_option [list Nets/$kind false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_FILE)
exit
