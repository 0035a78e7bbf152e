source flow/top/corners.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc flow/msrx_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# The shared nets of axis_tready's cone stay closed to the repairs, as after the tree.
set axis_tready_front [shared_cone_nets axis_tready]
set_dont_touch $axis_tready_front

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

# GLOBAL ROUTE
# Unadjusted, the route ends without overflow but with 1.4% of the die over what detailed routing can
# fill, all of it on M2 and M3 in the strip rows along the channels' pin edges, where the fixed pipeline
# registers stand, while M4 to M7 carry 3 to 18% of their tracks. Less of M2 and M3 moves the through
# wires up and leaves room for pin access. The tightest gcell then falls from 117% to 106%.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1
global_route -verbose -congestion_iterations 100 -congestion_report_file $results/route_congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
# Hold is left to the round on extracted wires below. Repaired here as well, it padded ends anew against
# a reference register that moves with every estimate, and the top ended with half as many hold buffers
# again (8,926 against 5,834) for the same slack.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/route_congestion_final.rpt
estimate_parasitics -global_routing
report_slack $results/route_grt_slack.txt "estimated from global routes"

# ANTENNAS
# The kit's technology LEF carries no antenna rules and its library no diode, so this finds nothing
# today. Should rules come, metal bridges are the only cure on offer.
set antenna_faults [check_antennas -report_file $results/route_antennas_grt.txt]
puts "ROUTE antenna faults after global route: $antenna_faults"
if {$antenna_faults > 0} {
    repair_antennas -jumper_only
}

# FILLERS
# The top's rows are about 85% empty, and fillers alone made 1.28 million instances. Gaps take decap
# cells first, largest first, and fillers close the rest. Each Vt flavour has its own.
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $::env(ASAP7_USE_VT) {
        lappend fillers ${size}_ASAP7_75t_[string map {VT {}} $vt]
    }
}
filler_placement $fillers
check_placement -verbose

# DETAILED ROUTE
set time_limit 7200
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
    set time_limit $::env(ROUTE_TIME_LIMIT)
}
proc route_in_detail {} {
    global results time_limit
    detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit $time_limit -verbose 1
}
route_in_detail

# EXTRACTION
# The kit's extraction rules hold a single model, so both corners' files carry the same values.
proc extract {} {
    global platform results
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach scene {slow fast} {
        write_spef $results/route_$scene.spef
    }
    foreach scene {slow fast} {
        read_spef -corner $scene $results/route_$scene.spef
    }
}
extract
report_slack $results/route_first_slack.txt "extracted from the first detailed routes"

# REPAIR ON EXTRACTED WIRES
# Hold is repaired here alone, on extracted wires and against the reference register that the port
# budgets take from the routed tree. Hold goes first and keeps 5 ps of setup in hand, then setup. The
# router then mends the nets that the repair touched.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 5
repair_timing -setup -setup_margin 5

# HOLD PADS
# Hold repair leaves a few ends (RSZ-0064), so far all in axis_tready's cone, whose short paths join the
# long ones only at the last gate or at the register. Walking back from the register along the short
# path, a buffer goes on the first input pin through which setup keeps 40 ps in hand, the cost of one
# pad. That is the register's own pin where its long paths allow it, else the pin at which the short
# path enters the last gate.
proc path_pins {path} {
    lmap point [get_property $path points] {get_property $point pin}
}
proc worst_path {delay args} {
    lindex [find_timing_paths -path_delay $delay {*}$args] 0
}
proc pad_hold_ends {hold_margin closed_nets} {
    set closed_names [lmap net $closed_nets {get_full_name $net}]
    set padded 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set end [get_full_name [get_property $path endpoint]]
        for {set round 0} {$round < 4} {incr round} {
            set path [worst_path min -to $end]
            if {[get_property $path slack] >= $hold_margin} {
                break
            }
            set place ""
            foreach pin [lreverse [path_pins $path]] {
                if {![get_property $pin is_port] && [get_property $pin direction] eq "input"
                        && [get_property [worst_path max -through $pin -to $end] slack] >= 40.0} {
                    set place $pin
                    break
                }
            }
            if {$place eq ""} {
                break
            }
            set net [get_nets -of_objects $place]
            set closed [expr {[get_full_name $net] in $closed_names}]
            if {$closed} {
                unset_dont_touch $net
            }
            insert_buffer -load_pins $place -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_pad -net_name hold_pad
            if {$closed} {
                set_dont_touch $net
            }
            incr padded
            puts [format "ROUTE hold pad at %s: hold %.1f to %.1f ps" [get_full_name $place] [get_property $path slack] \
                [get_property [worst_path min -to $end] slack]]
        }
    }
    return $padded
}
puts "ROUTE [pad_hold_ends 5.0 $axis_tready_front] hold pads"
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $fillers
route_in_detail
extract

# ROUTE CHECKS
set drc_count 0
if {[file exists $results/route_drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type:} [read [set file [open $results/route_drc.rpt]]]]
    close $file
}
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set antenna_faults [check_antennas -report_file $results/route_antennas.txt]
set check_report [open $results/route_checks.txt w]
puts $check_report "drc_violations $drc_count"
puts $check_report "unrouted_nets [llength $unrouted]"
puts $check_report "antenna_faults $antenna_faults"
foreach name [lrange $unrouted 0 49] {
    puts $check_report "unrouted $name"
}
close $check_report
puts [read [set file [open $results/route_checks.txt]]]
close $file

# REPORTS
report_design_area
report_cell_usage
report_slack $results/route_slack.txt "extracted from the detailed routes"
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -include_internal_latency -digits 1 > $results/route_skew.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $results/route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/route_hold_paths.txt

unset_dont_touch $axis_tready_front
write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v
write_sdc $results/route.sdc
