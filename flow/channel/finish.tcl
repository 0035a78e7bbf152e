# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
set role [dict get {SS slow TT typical FF fast} $corner]
set handoff $results/final
file mkdir $handoff
read_db $results/route.odb
source $platform/setRC.tcl

# SHIFT MODE
# The shift mode's session only writes its constraints as read, for the hand-off.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    set ::clock_tree_built 1
    read_sdc flow/msrx_channel.sdc
    set_propagated_clock [all_clocks]
    write_sdc $handoff/msrx_channel_shift.sdc
    exit
}

# PARASITICS
# openroad extracts the routes from the DEF, as for the top (see the extraction note in the top's routing
# stage): the layout tool's own extraction reads the clock nets about 15% light, which would make the
# views optimistic. The slow corner's session, which runs first, writes the DEF and the SPEF. ASAP7 has
# one set of extraction rules, so every corner reads the same wires, and each still gets its own file so
# that the top reads views and parasitics in pairs.
if {$corner eq "SS"} {
    write_def $results/final.def
    set ::env(EXTRACT_DEF) $results/final.def
    set ::env(EXTRACT_SPEF) $results/final.spef
    set ::env(EXTRACT_LEFS) [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef]
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/extract.tcl \
        > $results/final_extract.log 2>@1
} elseif {![file exists $results/final.spef]} {
    error "finish: $results/final.spef is missing; the slow corner's session writes it"
}
file copy -force $results/final.spef $handoff/msrx_channel_$role.spef
read_spef $handoff/msrx_channel_$role.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the driving cell of the clock port into every arc, and the top counts its
# own drivers again, so the views are timed from a copy of the constraints without those lines. The
# port budgets follow the extracted tree, and the SPEF is read again after the constraints' loads.
set source [open flow/msrx_channel.sdc]
set filtered [open $handoff/msrx_channel_views.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $filtered $line
    }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $handoff/msrx_channel_views.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/msrx_channel_$role.spef

# VIEWS
write_timing_model -library_name msrx_channel_$role -cell_name msrx_channel $handoff/msrx_channel_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/msrx_channel.lef
    write_verilog $handoff/msrx_channel.v
}

# TIMING WITH DRIVING CELLS
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/msrx_channel_$role.spef
if {$corner eq "SS"} {
    write_sdc $handoff/msrx_channel.sdc
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "FINISH $role failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
report_clock_skew -digits 1 > $results/final_${role}_skew.txt
report_clock_latency -digits 1 >> $results/final_${role}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_${role}_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/final_${role}_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/final_${role}_hold_paths.txt
