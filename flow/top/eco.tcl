source flow/top/corners.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/route.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# PARASITICS AND CONSTRAINTS
# The routing stage picked its port reference registers from estimated wires. Read here after the
# extracted parasitics, the constraints pick them from the routed tree, as sign-off does.
foreach scene {slow fast} {
    read_spef -corner $scene $results/route.spef
}
set ::clock_tree_built 1
read_sdc flow/msrx_top.sdc
set_propagated_clock [all_clocks]

proc worst_slack {delay scene} {
    set worst inf
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}
proc report_slack {file parasitics} {
    set report [open $file w]
    puts $report "parasitics $parasitics"
    puts $report [format "%-6s %10s %10s" corner setup_ps hold_ps]
    foreach scene {slow fast} {
        puts $report [format "%-6s %10.1f %10.1f" $scene [worst_slack max $scene] [worst_slack min $scene]]
    }
    close $report
    puts [read [set report [open $file]]]
    close $report
}
report_slack $results/eco_first_slack.txt "extracted from the routed database"
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $results/eco_first_hold_paths.txt

# REPAIR
# Only new and resized cells may move: the rest stay locked through legalisation.
set axis_tready_front [shared_cone_nets axis_tready]
set_dont_touch $axis_tready_front
set block [ord::get_db_block]
proc is_filler {inst} {
    regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]
}
set before [dict create]
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    }
}

# The vias' resistance, which the routing stage's estimates leave out, puts a few long nets over the
# slew limit (a stage of the south register bus, 190 um from its driver across a channel, read 340 ps
# against 320). No buffer can stand over the channel, so such a net is routed again at double width
# and spacing on M4 to M7, which halves its resistance. Setup goes next, since the routing stage's hold
# repair judged the port windows against estimated references. Hold then keeps 3 ps of setup in hand.
remove_fillers
global_route -start_incremental
set tech [ord::get_db_tech]
set wide_width {}
set wide_spacing {}
foreach layer {M4 M5 M6 M7} {
    lappend wide_width $layer [expr {2.0 * [[$tech findLayer $layer] getWidth] / [$block getDefUnits]}]
    lappend wide_spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / [$block getDefUnits]}]
}
# A database that has been through this stage already holds the rule.
if {[$block findNonDefaultRule slew_wide] eq "NULL"} {
    create_ndr -name slew_wide -width $wide_width -spacing $wide_spacing
}
set widened {}
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_report] {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net ni $widened} {
        assign_ndr -ndr slew_wide -net $net
        lappend widened $net
    }
}
puts "ECO [llength $widened] nets widened for slew: $widened"

# The scan controls are constant in both modes, and the layout tool gives the driver of a constant net no
# slew, while sign-off's timer still does (a BUFx2 that drives 49 clock gates' SE pins read 65 ps here and
# 323 ps there, against 320). Their trees are repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 5 -setup_margin 3
source flow/top/hold_pads.tcl
puts "ECO [pad_hold_ends 3.0 $axis_tready_front] hold pads"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, resized or moved cell are taken up and routed again.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]
            || ([dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]])} {
        continue
    }
    if {[dict exists $before $name]} {
        incr changed
    } else {
        incr added
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $widened {
    dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO $added cells added, $changed resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental

set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $::env(ASAP7_USE_VT) {
        lappend fillers ${size}_ASAP7_75t_[string map {VT {}} $vt]
    }
}
filler_placement $fillers
check_placement -verbose
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# EXTRACTION
# As in the routing stage, openroad extracts the routes from the DEF.
write_def $results/eco_extract.def
set ::env(EXTRACT_DEF) $results/eco_extract.def
set ::env(EXTRACT_SPEF) $results/eco.spef
set ::env(EXTRACT_LEFS) $::env(CHANNEL_LEF)
exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/extract.tcl \
    > $results/eco_extract.log 2>@1
foreach scene {slow fast} {
    read_spef -corner $scene $results/eco.spef
}

# CHECKS
set drc_count 0
if {[file exists $results/eco_drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type:} [read [set file [open $results/eco_drc.rpt]]]]
    close $file
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set check_report [open $results/eco_checks.txt w]
puts $check_report "cells_added $added"
puts $check_report "cells_changed $changed"
puts $check_report "drc_violations $drc_count"
puts $check_report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 49] {
    puts $check_report "unrouted $name"
}
close $check_report
puts [read [set file [open $results/eco_checks.txt]]]
close $file

# REPORTS
report_slack $results/eco_slack.txt "extracted after the ECO"
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/eco_hold_paths.txt

unset_dont_touch $axis_tready_front
write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v
write_sdc $results/eco.sdc
