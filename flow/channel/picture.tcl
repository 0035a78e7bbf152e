set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $results/$stage.def

# The power grid is left out, since at this size it would hide the cells and wires.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results/$stage.png
