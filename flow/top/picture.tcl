set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set channel_lef build/msrx_channel/final/msrx_channel.lef
if {[info exists ::env(CHANNEL_LEF)]} {
    set channel_lef $::env(CHANNEL_LEF)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $channel_lef
read_def build/msrx_top/place.def

# The supply straps would hide the cells, so only cells, partitions and pins are drawn.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.5 \
    -display_option {{Nets/*} false} \
    -display_option {{Instances/*} true} \
    -display_option {{Misc/Detailed view} true} \
    build/msrx_top/top_place.png
