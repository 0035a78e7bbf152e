source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/pdn.odb
read_sdc flow/msrx_channel.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Clock wires will run on M5 with the tree's wide buffers, not at the platform's average.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
# A target density of 0.78 against some 54% of the core keeps each unit's cells together: the failing
# paths lost a fifth of their time on wire while the global route used a fifth of the tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density 0.78
if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
}
puts [format "PLACE utilization %.1f%%, target density %.2f" [expr {100.0 * $used / $core_area}] $density]

if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
    source $::env(PRE_GLOBAL_PLACE_TCL)
}
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# PORT BUFFERS AND DESIGN RULES
# Case analysis is lifted while the rules are repaired, so that the scan enable and test mode nets get
# buffer trees like any other net. It is read back with the constraints for timing.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_sdc flow/msrx_channel.sdc

# LEGALIZATION AND SETUP REPAIR
# The paths left after global placement are mostly drivers too weak for their placed loads, such as
# scan flops that kept the drive of the flops they replaced, so setup is repaired once on the legal
# placement, which is then legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

if {[info exists ::env(POST_DETAIL_PLACE_TCL)]} {
    source $::env(POST_DETAIL_PLACE_TCL)
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
puts "PLACE failing setup endpoints [sta::endpoint_violation_count max]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $results/place_ends.txt

# VT SHARE
set flavours [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "PLACE cells SLVT %d (%.1f%%), LVT %d, RVT %d" [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $counted}] [dict get $flavours L] [dict get $flavours R]]

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# CONGESTION
# A global route of the placed design is run for its overflow only, after the database is written.
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
