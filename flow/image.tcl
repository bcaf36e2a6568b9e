# Layout picture of the placed DEF, drawn by OpenROAD (without its GUI, as save_image
# writes nothing under an offscreen GUI)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Run records keep a smaller copy (IMAGE_WIDTH=600).
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(IMAGE_FILE)
