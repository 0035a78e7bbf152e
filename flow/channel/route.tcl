source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/cts.odb
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M1 carries only pins and rails. The placed design used 11 to 24% of each layer with one gcell at
# 106%, so the adjustments only keep room for the detailed router: more on M2, whose rails and pin
# access crowd it, than on M3 to M6. Any overflow left stops the stage here, before detailed routing.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M6 0.15
global_route -verbose -congestion_report_file $results/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The port budgets move with the routed clock wires, so the constraints are read again on them. Setup
# repair changes only the cells of failing paths: sizing the whole design here took the fast corner's
# hold, which this session does not see, from the 10 ps that its repair left to 0.9 ps after routing.
estimate_parasitics -global_routing
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 5

# scan_en and scan_mode are held constant in both modes, so the timer gives their nets no slew and the
# repair above passes them by. Sign-off reads slew on every pin, and scan_en switches between shift and
# capture, so their trees are repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
# ASAP7's LEFs carry no antenna rules and the kit has no diode cell, so this only confirms that no net
# is flagged.
check_antennas -report_file $results/route_antennas.txt

# FILL
# Each Vt flavour needs fill of its own, since the placer fills a gap with cells of its neighbours' implant.
set fill {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_[string map {VT {}} $vt]
    }
}
filler_placement $fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt

# ROUTED CHECKS
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set violations 0
if {[file exists $results/route_drc.rpt]} {
    set report [open $results/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "ROUTE violations $violations, unrouted nets $unrouted"
if {$violations > 0 || $unrouted > 0} {
    error "route: $violations violations and $unrouted unrouted nets are left, see $results/route_drc.rpt"
}

# EXTRACTION
# The SPEF is read again after the constraints, whose output loads would otherwise be timed wrongly.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
read_spef $results/route.spef

# REPORTS
report_design_area
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts "ROUTE cells $cells without fill"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ROUTE failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
report_clock_skew -digits 1 > $results/route_skew.txt
report_clock_latency -digits 1 >> $results/route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/route_hold_paths.txt

write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v
