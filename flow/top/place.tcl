source flow/common/libraries.tcl
source flow/top/views.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/pdn.odb
read_sdc flow/msrx_top.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7

# Clock wires will run on M5 with the tree's wide buffers, not at the platform's average.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
# The top's cells fill only a fifth of its rows. A target density well above that keeps each strip's
# logic near the channel pins and the merge that it serves, instead of spreading it over the strip.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set density 0.60
puts [format "PLACE %.0f um2 of cells in %.0f um2 of rows (%.1f%%), target density %.2f" \
    $used $row_area [expr {100.0 * $used / $row_area}] $density]
# The register tree's depth follows the placement closely. On the default draw the tree builder gave
# the registers 804 to 824 ps of insertion, 180 ps later than the channels' branch and views, which the
# tree stage can only hold back, never speed up. Draws 2 and 3 gave 603 and 529 ps; we take 3.
global_placement -timing_driven -routability_driven -density $density -random_seed 3

# SCAN CHAINS
source flow/top/scan_stitch.tcl

# PORT BUFFERS AND DESIGN RULES
# Case analysis is lifted while the rules are repaired, so that the scan enable and test mode nets get
# buffer trees like any other net. It is read back with the constraints for timing.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_sdc flow/msrx_top.sdc

# SETUP REPAIR
# The merges reach across the 400 um of the east strip in one cycle, and the design rule repair buffers
# those wires for slew alone. Setup is repaired here so that placement can be judged on timing.
repair_timing -setup

# LEGALIZATION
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/place_paths.txt
report_checks -path_delay max -format end -group_path_count 400 -digits 1 > $results/place_ends.txt

# SLACK BY KIND
# Paths at a channel pin follow the channel's views, and those from scan_in or to scan_out are test paths
# timed in the functional mode. Each kind is reported apart from the top's own paths.
proc worst_slack {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args]
    set worst inf
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + min($slack, 0.0)}]
    }
    format "%6d %9.1f %11.1f" [llength $ends] $worst $total
}
set flops [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set flop_clocks [get_pins -of_objects $flops -filter "name == CLK"]
set flop_data [get_pins -of_objects $flops -filter "direction == input && name != CLK"]
set channels [get_cells u_channel*]
set channel_clocks [get_pins -of_objects $channels -filter "name == clk"]
set channel_resets [get_pins -of_objects $channels -filter "name == rst_n"]
set channel_inputs [get_pins -of_objects $channels -filter "direction == input && name != clk && name != rst_n"]
set functional_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ni {clk pclk}} {
        lappend functional_inputs $port
    }
}
set functional_outputs [get_ports -filter "direction == output && name !~ scan_out*" *]
set slack_report [open $results/place_slack.txt w]
puts $slack_report [format "%-34s %6s %9s %11s" kind ends wns_ps tns_ps]
foreach {kind selection} [list \
    "top registers to top registers" [list -from $flop_clocks -to $flop_data] \
    "inputs to top registers" [list -from $functional_inputs -to $flop_data] \
    "top registers to outputs" [list -from $flop_clocks -to $functional_outputs] \
    "top registers to channel inputs" [list -from $flop_clocks -to $channel_inputs] \
    "top registers to channel rst_n" [list -from $flop_clocks -to $channel_resets] \
    "channel outputs to top registers" [list -from $channel_clocks -to $flop_data] \
    "scan_in (test, functional mode)" [list -from [get_ports {scan_in[*]}]] \
    "scan_out (test, functional mode)" [list -to [get_ports {scan_out[*]}]]] {
    puts $slack_report [format "%-34s %s" $kind [worst_slack {*}$selection]]
}
close $slack_report
report_checks -path_delay max -from $functional_inputs -to $flop_data -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $results/place_paths_inputs.txt
report_checks -path_delay max -from $flop_clocks -to $flop_data -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $results/place_paths_own.txt
puts [read [set file [open $results/place_slack.txt]]]
close $file

# SUPPLY DROP
# An estimate ahead of sign-off, fed at the bump pads that the grid stage wrote out. Each channel is
# taken at the grid's design power of 47.5 mW (40 mW of logic and the memories' 7.5 mW), and the top's
# own cells at the default activity.
foreach channel [get_cells u_channel*] {
    set_pdnsim_inst_power -inst [get_name $channel] -power 0.0475
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $results/place_ir_$net.csv
}

# STRIP UTILIZATION
# Each strip's share of its rows taken by cells, with the channels' rectangles as the bounds.
set west_x 1e12
set east_x 0
set south_y 1e12
set north_y 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west_x [expr {min($west_x, [$box xMin])}]
    set east_x [expr {max($east_x, [$box xMax])}]
    set south_y [expr {min($south_y, [$box yMin])}]
    set north_y [expr {max($north_y, [$box yMax])}]
}
set core [$block getCoreArea]
set strips [dict create \
    north [list [$core xMin] $north_y $east_x [$core yMax]] \
    south [list [$core xMin] [$core yMin] $east_x $south_y] \
    east [list $east_x [$core yMin] [$core xMax] [$core yMax]] \
    middle [list $west_x $south_y $east_x $north_y]]
set strip_report [open $results/place_strips.txt w]
puts $strip_report [format "%-8s %10s %10s %8s %8s" strip rows_um2 cells_um2 util cells]
dict for {name bounds} $strips {
    lassign $bounds x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set rows [expr {$rows + double($dx) * $dy / $dbu / $dbu}]
        }
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr count
        }
    }
    set share [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    puts $strip_report [format "%-8s %10.0f %10.0f %7.1f%% %8d" $name $rows $cells $share $count]
}
close $strip_report
puts [read [set file [open $results/place_strips.txt]]]
close $file

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# CONGESTION
# A global route of the placed design is run for its overflow only, after the database is written.
file delete -force $results/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt

# STRIP CROSSINGS
# Nets whose horizontal route guides cross a vertical cut through a feed strip, in each column gap and
# over the middle of each channel, against the derated track count that sized the strip.
set tracks_per_um [lindex [regexp -inline {tracks_per_um (\S+)} [read [set file [open $results/floorplan_strips.txt]]]] 1]
close $file
set column_edges {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $south_y} {
        lappend column_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set cuts {}
foreach {west east} $column_edges {
    lappend cuts [expr {($west + $east) / 2}]
}
foreach {east west} [lrange $column_edges 1 end-1] {
    lappend cuts [expr {($east + $west) / 2}]
}
set cut_report [open $results/place_strip_cuts.txt w]
puts $cut_report [format "%-6s %8s %6s %8s %6s" strip x_um nets capacity fill]
foreach {strip y0 y1} [list north $north_y [$core yMax] south [$core yMin] $south_y] {
    set capacity [expr {$tracks_per_um * ($y1 - $y0) / $dbu}]
    foreach x [lsort -integer $cuts] {
        set crossing 0
        foreach net [$block getNets] {
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                if {[[$guide getLayer] getName] in {M2 M4 M6} && [$box xMin] < $x && [$box xMax] > $x
                        && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    incr crossing
                    break
                }
            }
        }
        puts $cut_report [format "%-6s %8.1f %6d %8.0f %5.0f%%" $strip [expr {double($x) / $dbu}] $crossing \
            $capacity [expr {100.0 * $crossing / $capacity}]]
    }
}
close $cut_report
puts [read [set file [open $results/place_strip_cuts.txt]]]
close $file
