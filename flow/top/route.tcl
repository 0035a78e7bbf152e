source flow/top/corners.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/cts.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# The port budgets take their reference registers' arrivals when they are read, so the wires are
# estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/msrx_top.sdc
set_propagated_clock [all_clocks]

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
# The layout tool's own extraction gave the clock nets about 15% less capacitance than sign-off's
# extraction of the same routes (clknet_14_0_0_clk 7.6 against 8.9 fF), so the clock reached the port
# registers up to 18 ps earlier at the fast corner and hold on axis_tready read 14 ps better than at
# sign-off. The routes are therefore extracted by openroad from the DEF, as sign-off extracts them, with
# the vias' resistance that the technology LEF leaves out. The kit's extraction rules hold a single
# model, so both corners read the same file.
proc extract {name} {
    global results
    write_def $results/${name}_extract.def
    set ::env(EXTRACT_DEF) $results/${name}_extract.def
    set ::env(EXTRACT_SPEF) $results/$name.spef
    set ::env(EXTRACT_LEFS) $::env(CHANNEL_LEF)
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/extract.tcl \
        > $results/${name}_extract.log 2>@1
    foreach scene {slow fast} {
        read_spef -corner $scene $results/$name.spef
    }
}
extract route_first
report_slack $results/route_first_slack.txt "extracted from the first detailed routes"

# REPAIR ON EXTRACTED WIRES
# Hold is repaired here alone, on extracted wires and against the reference register that the port
# budgets take from the routed tree. Hold goes first and keeps 5 ps of setup in hand, then setup. The
# router then mends the nets that the repair touched.
remove_fillers
global_route -start_incremental

# PORT REGISTER CLOCKS
# Sign-off holds every register on a MAC, stream or completion port path within 5% of the period of the
# mean clock arrival over all registers, at each corner, each arrival taken midway between early and
# late. On routed wires the branch to the north MAC pipes in the far corner reads up to 38 ps after the
# mean, although the tree builder balanced it within 15 ps on its estimates, and sizing its buffers up
# only made it later. The mean is raised instead: the largest branch whose registers, those behind its
# clock gates included, all lie before the mean gets a delay buffer at its root, a step at a time.
proc clock_midpoint {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "route: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
proc register_offsets {scene} {
    set pins [all_registers -clock clk -clock_pins]
    set total 0.0
    foreach pin $pins {
        set arrival([get_full_name $pin]) [clock_midpoint $pin $scene]
        set total [expr {$total + $arrival([get_full_name $pin])}]
    }
    set mean [expr {$total / [llength $pins]}]
    set offsets {}
    foreach pin $pins {
        dict set offsets [get_full_name $pin] [expr {$arrival([get_full_name $pin]) - $mean}]
    }
    return $offsets
}
proc tree_buffers_above {pin} {
    set buffers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return $buffers
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set pin [get_pins $name/CLK]
        } elseif {[string match clkbuf_* $name]} {
            lappend buffers $name
            set pin [get_pins $name/A]
        } else {
            return $buffers
        }
    }
}
set port_registers {}
foreach port [get_ports {mac* axis_* cpl_*}] {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell ne "" && [get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
            dict set port_registers [get_full_name $cell]/CLK 1
        }
    }
}
set port_bound [expr {0.05 * [get_property [get_clocks clk] period]}]
proc latest_port_register {} {
    global port_registers
    set latest -inf
    foreach scene {slow fast} {
        set offsets [register_offsets $scene]
        foreach pin [dict keys $port_registers] {
            set latest [expr {max($latest, [dict get $offsets $pin])}]
        }
    }
    return $latest
}
set delays 0
for {set step 0} {$step < 4} {incr step} {
    set latest [latest_port_register]
    puts [format "ROUTE port registers: latest %.1f ps after the mean (bound %.1f)" $latest $port_bound]
    if {$latest <= $port_bound - 8.0} {
        break
    }
    set below {}
    set worst {}
    dict for {pin offset} [register_offsets slow] {
        foreach buffer [tree_buffers_above [get_pins $pin]] {
            dict incr below $buffer
            if {![dict exists $worst $buffer] || [dict get $worst $buffer] < $offset} {
                dict set worst $buffer $offset
            }
        }
    }
    set branch {}
    dict for {buffer count} $below {
        if {[dict get $worst $buffer] < 0.0 && ($branch eq "" || $count > [dict get $below $branch])} {
            set branch $buffer
        }
    }
    if {$branch eq ""} {
        puts "ROUTE port registers: no branch lies wholly before the mean"
        break
    }
    puts "ROUTE port registers: delay buffer after $branch, which clocks [dict get $below $branch] registers"
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $branch/Y]]] -buffer_cell BUFx6f_ASAP7_75t_SL \
        -buffer_name clk_branch_delay$step -net_name clknet_branch_delay$step
    incr delays
}
if {$delays > 0} {
    set ::clock_tree_built 1
    read_sdc flow/msrx_top.sdc
    set_propagated_clock [all_clocks]
}

repair_timing -hold -hold_margin 10 -setup_margin 5
repair_timing -setup -setup_margin 5

source flow/top/hold_pads.tcl
puts "ROUTE [pad_hold_ends 5.0 $axis_tready_front] hold pads"
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $fillers
route_in_detail
extract route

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
