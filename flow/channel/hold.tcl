# The memories have a typical view only, so their 50 ps of hold stay while the registers that feed them
# get some 55 ps faster at the fast corner. Hold is repaired once more here, with the fast libraries.
set corner FF
source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The port budgets count from the tree's mean arrival, which needs the wires estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD REPAIR
# The margin covers the change from placed estimates to extracted wires.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "HOLD fast failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/cts_fast_hold_paths.txt

write_db $results/cts.odb
write_def $results/cts.def
