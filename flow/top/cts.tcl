source flow/top/corners.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/place.odb
read_sdc flow/msrx_top.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7

# The trunks to the strips cross the channels on M7 and the leaves run on M2 to M4. M5 lies between
# the two and is what the placement assumed.
set_wire_rc -clock -layer M5

# CHANNEL LATENCY
# The channel's own tree sits behind its clk pin, so the top must reach that pin earlier than its own
# registers by the channel's insertion delay. The tree builder takes that delay from the view, and it is
# read here as well to report the balance.
proc channel_latency {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
        set scale 1000.0
    }
    set start [lindex [regexp -indices -inline {pin\s*\(\s*"?clk"?\s*\)} $text] 0 0]
    if {$start eq ""} {
        error "cts: no clk pin in $path"
    }
    set end [lindex [regexp -indices -start [expr {$start + 1}] -inline {\n\s*(pin|bus)\s*\(} $text] 0 0]
    if {$end eq ""} {
        set end [string length $text]
    }
    set latency 0.0
    foreach {match value} [regexp -all -inline {max_clock_tree_path\s*;.*?values\s*\(\s*"([-0-9.eE]+)"} \
            [string range $text $start $end]] {
        set latency [expr {max($latency, $value * $scale)}]
    }
    return $latency
}
set channel_latency [channel_latency $::env(CHANNEL_LIB)]
puts [format "CTS msrx_channel clock latency %.1f ps from %s" $channel_latency $::env(CHANNEL_LIB)]

# CLOCK TREES
# Skew at the top is bounded at 30 ps, the sign-off bound for registers on port paths, which also holds
# the channel pins, with their latency added, to the top's registers. The sinks lie in a U around the
# channels, and a tree of the default cells and spacing laid its levels over the whole die: about 1 ns of
# insertion, whose 5% derates cost every port path 100 ps of hold. Strong SLVT buffers up to 300 um apart
# bring it to under half of that.
set skew_bound 30
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
clock_tree_synthesis -max_skew $skew_bound -buf_list $clock_buffers -distance_between_buffers 300

# pclk serves the APB bridge alone. A clock with so few registers can be left without a tree, which
# sign-off refuses, so a root buffer is put in wherever the port still drives registers directly.
foreach clock {clk pclk} {
    set net [get_nets -of_objects [get_ports $clock]]
    set direct 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] is_sequential]} {
            incr direct
        }
    }
    if {$direct > 0} {
        puts "CTS $clock drives $direct registers with no tree, a root buffer is put in"
        insert_buffer -net [get_name $net] -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name ${clock}_root -net_name ${clock}_root
    }
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
read_sdc flow/msrx_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair at placement left long wires across the channels with weak drivers and their slew over
# the limit. The rules are repaired again before timing.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_cell_usage
proc worst_slack {delay scene} {
    set worst inf
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}
set slack_report [open $results/cts_slack.txt w]
puts $slack_report [format "%-6s %10s %10s" corner setup_ps hold_ps]
foreach scene {slow fast} {
    puts $slack_report [format "%-6s %10.1f %10.1f" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
close $slack_report
puts [read [set file [open $results/cts_slack.txt]]]
close $file
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -include_internal_latency -digits 1 > $results/cts_skew.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $results/cts_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $results/cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/cts_hold_paths.txt
puts [read [set file [open $results/cts_skew.txt]]]
close $file

# CHANNEL BALANCE
# Each channel's clock pin, with the view's latency added, against the mean arrival at the top's
# registers. Both are taken midway between early and late, as the port budgets take them.
set latencies [dict create slow $channel_latency fast [channel_latency $::env(CHANNEL_LIB_FAST)]]
set balance_report [open $results/cts_balance.txt w]
puts $balance_report "skew bound $skew_bound ps"
puts $balance_report [format "%-15s %-6s %8s %8s %9s %9s" pin corner pin_ps view_ps mean_ps offset_ps]
foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    foreach pin [lsort [lmap channel_pin [get_pins u_channel*/clk] {get_full_name $channel_pin}]] {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "cts: no clock arrival at $pin"
        }
        set arrival [expr {($early + $late) / 2.0}]
        set offset [expr {$arrival + [dict get $latencies $scene] - $mean}]
        puts $balance_report [format "%-15s %-6s %8.1f %8.1f %9.1f %9.1f%s" $pin $scene $arrival \
            [dict get $latencies $scene] $mean $offset [expr {abs($offset) > $skew_bound ? "  over" : ""}]]
    }
}
close $balance_report
puts [read [set file [open $results/cts_balance.txt]]]
close $file

write_db $results/cts.odb
write_def $results/cts.def
