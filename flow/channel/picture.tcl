set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
read_def build/msrx_channel/place.def

# Cells only: the power grid would hide them at this size.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/msrx_channel/place.png
