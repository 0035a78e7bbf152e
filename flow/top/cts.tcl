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
# registers by the channel's insertion delay. The routed views give the shortest and longest way to a
# register as tables over the slew at the pin. Midway between the two stands for the mean arrival at
# the channel's registers, which flat timing counts into the port budgets' mean with the top's own.
proc channel_latency {path slew} {
    expr {([clock_tree_path $path min $slew] + [clock_tree_path $path max $slew]) / 2.0}
}
proc clock_tree_path {path side slew} {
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
    set pattern [string map [list @ $side] {@_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w*)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern [string range $text $start $end] -> template values]} {
        error "cts: no ${side}_clock_tree_path on clk in $path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
        return [expr {[lindex $values 0] * $scale}]
    }
    set pattern [string map [list @ $template] {lu_table_template\s*\(\s*@\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
        error "cts: no template $template in $path"
    }
    set index [lmap value [split [string map {" " ""} $index] ,] {expr {$value * $scale}}]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$scale * ($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0))}]
}

# CLOCK TREES
# Skew at the top is bounded at 30 ps, the sign-off bound for registers on port paths. The sinks lie in a
# U around the channels, and a tree of the default cells and spacing laid its levels over the whole die:
# about 1 ns of insertion, whose 5% derates cost every port path 100 ps of hold. Strong SLVT buffers up to
# 300 um apart bring it to about half of that.
#
# The channel clock pins are taken off the clock while the tree is built. With them on it, the tree
# builder reached them through an H-tree of ten levels in about 500 ps at the slow corner, and then held
# every register of the top back by the channel's own 330 ps, to about 800 ps. They get a branch of their
# own from the port instead, built below.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set channel_pins [$inst getName] [$inst findITerm clk]
    }
}
set channel_pins [lsort -stride 2 -index 0 $channel_pins]
dict for {name pin} $channel_pins {
    $pin disconnect
}

set skew_bound 30
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
clock_tree_synthesis -max_skew $skew_bound -buf_list $clock_buffers -distance_between_buffers 300

# CHANNEL CLOCK BRANCH
# A root buffer under the port drives a buffer in the row gap across channel 1, on M7. That buffer feeds
# a junction in each strip, across channel 1 or channel 4, so that both rows see the same wires. Each
# junction drives one repeater a channel, half-way to the outer pins, and a leaf by the pin. The middle
# channel's repeater stands as far out as the others and its wire comes back, so that all six paths have
# the same stages and lengths.
proc clock_buffer {name cell x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_[string range $name 4 end]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

set north_bottom inf
set north_top -inf
set south_bottom inf
set south_top -inf
set pin_x {}
dict for {name pin} $channel_pins {
    set box [[$pin getInst] getBBox]
    if {[[$pin getInst] getOrient] eq "MX"} {
        set south_bottom [expr {min($south_bottom, [$box yMin])}]
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        set north_top [expr {max($north_top, [$box yMax])}]
    }
    lappend pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
}
set core [$block getCoreArea]
set north_y [expr {($north_top + [$core yMax]) / 2.0 / $dbu}]
set south_y [expr {($south_bottom + [$core yMin]) / 2.0 / $dbu}]
set gap_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set pin_x [lsort -real -unique $pin_x]
set center_x [lindex $pin_x [expr {[llength $pin_x] / 2}]]
set reach [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / 4.0}]

set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root [clock_buffer clk_channel_root BUFx16f_ASAP7_75t_SL $port_x $north_y $port_net]
set gap [clock_buffer clk_channel_gap BUFx24_ASAP7_75t_SL $center_x $gap_y $root]
set junctions [dict create \
    north [clock_buffer clk_channel_north BUFx16f_ASAP7_75t_SL $center_x $north_y $gap] \
    south [clock_buffer clk_channel_south BUFx16f_ASAP7_75t_SL $center_x $south_y $gap]]
dict for {name pin} $channel_pins {
    set side [expr {[[$pin getInst] getOrient] eq "MX" ? "south" : "north"}]
    set y [expr {$side eq "south" ? $south_y : $north_y}]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
    set out_x [expr {$center_x + ($x < $center_x - 1.0 ? -$reach : $reach)}]
    set index [string range $name [string length u_channel] end]
    set repeater [clock_buffer clk_channel_repeater$index BUFx12f_ASAP7_75t_SL $out_x $y [dict get $junctions $side]]
    $pin connect [clock_buffer clk_channel_leaf$index BUFx8_ASAP7_75t_SL $x $y $repeater]
}
global_connect
detailed_placement

# REGISTER TREE DELAY
# The branch reaches the channel pins in about 330 ps at the slow corner, and with the channel's own
# 305 ps that is about 110 ps later than the registers' own tree. The register tree is therefore held
# back at its root until the two meet. Delay at the root is common to every register path, so only the
# port paths pay its derates. The views' latency falls more from the slow to the fast corner than the
# top's tree does, so the aim splits the difference between the two corners.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_pin_arrival {pins scene} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "cts: no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}
set channel_clock_pins [get_pins u_channel*/clk]
set offsets {}
foreach scene {slow fast} {
    set view [dict get [dict create slow $::env(CHANNEL_LIB) fast $::env(CHANNEL_LIB_FAST)] $scene]
    set latency [channel_latency $view [get_property [lindex $channel_clock_pins 0] slew_max_rise]]
    dict set offsets $scene [expr {[mean_pin_arrival $channel_clock_pins $scene] + $latency \
        - [mean_clock_arrival clk $scene]}]
}
set register_roots [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
set register_roots [lsearch -all -inline -not -glob [lmap pin $register_roots {get_full_name $pin}] clk_channel_root/*]
set start [dict create slow [mean_pin_arrival $register_roots slow] fast [mean_pin_arrival $register_roots fast]]
proc balance_miss {offsets held} {
    expr {max(abs([dict get $offsets slow] - [dict get $held slow]), abs([dict get $offsets fast] - [dict get $held fast]))}
}
set held {slow 0.0 fast 0.0}
set step {slow 18.0 fast 12.0}    ;# one buffer, first guess
set count 0
while {$count < 20} {
    set next [dict map {scene time} $held {expr {$time + [dict get $step $scene]}}]
    if {[balance_miss $offsets $next] >= [balance_miss $offsets $held]} {
        break
    }
    insert_buffer -load_pins [get_pins $register_roots] -buffer_cell BUFx6f_ASAP7_75t_SL \
        -location [list $port_x [expr {$north_y - 2.0}]] -buffer_name clk_register_delay -net_name clknet_register_delay
    estimate_parasitics -placement
    foreach scene {slow fast} {
        set time [expr {[mean_pin_arrival $register_roots $scene] - [dict get $start $scene]}]
        dict set step $scene [expr {$time - [dict get $held $scene]}]
        dict set held $scene $time
    }
    incr count
}
puts [format "CTS register tree held back %.1f ps at slow and %.1f at fast by %d buffers" \
    [dict get $held slow] [dict get $held fast] $count]

# The channel branch cannot be made faster, so a register tree that came out later than it cannot be
# balanced here: every port path into the channels would pay the difference.
if {[balance_miss $offsets $held] > $skew_bound} {
    error [format "cts: the register tree is %.1f ps (slow) and %.1f ps (fast) away from the channels' branch, over %d ps" \
        [expr {[dict get $offsets slow] - [dict get $held slow]}] [expr {[dict get $offsets fast] - [dict get $held fast]}] $skew_bound]
}
detailed_placement
set_dont_touch [get_cells {clk_channel_* clk_register_delay*}]
set_dont_touch [get_nets {clknet_channel_* clknet_register_delay*}]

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

# axis_tready reaches the stream merge's data registers in two gate levels and its arbiter and clock
# gate enables in six, and the short paths need hold padding against its 355 ps budget. Pads on the
# shared part of that cone delayed the long paths too and cost them up to 48 ps after routing. The
# cone's nets that lead to more than one end are therefore closed to the repairs from here on, so that
# pads go on each end's own branch, and hold repair keeps 10 ps of setup in hand for the route.
set_dont_touch [shared_cone_nets axis_tready]
repair_timing -hold -hold_margin 10 -setup_margin 10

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
set views [dict create slow $::env(CHANNEL_LIB) fast $::env(CHANNEL_LIB_FAST)]
set balance_report [open $results/cts_balance.txt w]
puts $balance_report "skew bound $skew_bound ps"
puts $balance_report [format "%-15s %-6s %8s %8s %9s %9s" pin corner pin_ps view_ps mean_ps offset_ps]
foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    foreach pin [lsort [lmap channel_pin [get_pins u_channel*/clk] {get_full_name $channel_pin}]] {
        set arrival [mean_pin_arrival [get_pins $pin] $scene]
        set latency [channel_latency [dict get $views $scene] [get_property [get_pins $pin] slew_max_rise]]
        set offset [expr {$arrival + $latency - $mean}]
        puts $balance_report [format "%-15s %-6s %8.1f %8.1f %9.1f %9.1f%s" $pin $scene $arrival \
            $latency $mean $offset [expr {abs($offset) > $skew_bound ? "  over" : ""}]]
    }
}
close $balance_report
puts [read [set file [open $results/cts_balance.txt]]]
close $file

write_db $results/cts.odb
write_def $results/cts.def
