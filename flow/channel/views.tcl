# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
set layout place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set layout $::env(ABSTRACT_SOURCE)
}
read_db $results/$layout.odb

# Driving cells would count twice at the top, so the views are written without them.
set abstract_views 1
read_sdc flow/msrx_channel.sdc
source $platform/setRC.tcl
if {$layout eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $results/views
write_timing_model -library_name msrx_channel_$role -cell_name msrx_channel $results/views/msrx_channel_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/msrx_channel.lef
}
