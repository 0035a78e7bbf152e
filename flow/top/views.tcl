# The channel's own views once its flow has written them, else the provisional abstract.
if {![info exists ::env(CHANNEL_LEF)]} {
    set ::env(CHANNEL_LEF) build/msrx_channel/final/msrx_channel.lef
    set ::env(CHANNEL_LIB) build/msrx_channel/final/msrx_channel_slow.lib
    if {![file exists $::env(CHANNEL_LEF)]} {
        set ::env(CHANNEL_LEF) build/msrx_top/abstract/msrx_channel.lef
        set ::env(CHANNEL_LIB) build/msrx_top/abstract/msrx_channel.lib
    }
}
puts "VIEWS msrx_channel from $::env(CHANNEL_LEF) and $::env(CHANNEL_LIB)"
read_lef $::env(CHANNEL_LEF)
read_liberty $::env(CHANNEL_LIB)
