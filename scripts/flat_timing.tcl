if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
    error "flat_timing: CORNER must be SS or FF"
}
set corner $::env(CORNER)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
foreach name {TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF REPORT} {
    if {![info exists ::env($name)]} {
        error "flat_timing: $name is not set"
    }
    if {$name ne "REPORT" && ![file exists $::env($name)]} {
        error "flat_timing: $name $::env($name) does not exist"
    }
}
source flow/common/libraries.tcl

# NETLISTS
# The channel's netlist defines the module, so its Liberty view is never read here and every path inside
# each copy is timed on its own cells and wires.
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier msrx_top

# Linking the hierarchy gives each copy a module name of its own, such as msrx_channel_u_channel1.
set channels [get_cells -filter "ref_name =~ msrx_channel*" *]
if {[llength $channels] != 6} {
    error "flat_timing: [llength $channels] copies of msrx_channel, expected 6"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach channel $channels {
    read_spef -path [get_name $channel] $::env(CHANNEL_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc flow/msrx_top.sdc
set_propagated_clock [all_clocks]

# REPORTS
# Paths from register to register are judged, inside each copy and across its boundary. The port budgets
# count from the register nearest the mean clock arrival, which here can be a channel's register with no
# clock path in common with the top's own, so port paths are reported and left to the top's sign-off.
proc worst_slack {delay from to} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "flat_timing: no $delay path between registers"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc failing_ends {delay from to} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    return [llength $paths]
}
set registers [all_registers]
set setup [worst_slack max $registers $registers]
set hold [worst_slack min $registers $registers]
set setup_failing [failing_ends max $registers $registers]
set hold_failing [failing_ends min $registers $registers]
set port_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set port_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

set report $::env(REPORT)
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -digits 1 > $report.setup.txt
report_checks -path_delay min -from $registers -to $registers -group_path_count 10 -digits 1 > $report.hold.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.ports_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.ports_hold.txt

set file [open $report w]
puts $file [format "corner %s mode %s" $corner $mode]
puts $file [format "register paths: setup worst %.1f ps, %d endpoints failing" $setup $setup_failing]
puts $file [format "register paths: hold worst %.1f ps, %d endpoints failing" $hold $hold_failing]
puts $file [format "all paths, ports included: setup worst %.1f ps, hold worst %.1f ps" $port_setup $port_hold]
close $file
puts [format "FLAT %s %s registers: setup %.1f ps (%d failing), hold %.1f ps (%d failing); with ports: setup %.1f ps, hold %.1f ps" \
    $corner $mode $setup $setup_failing $hold $hold_failing $port_setup $port_hold]

if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL"
    exit 1
}
puts "FLAT PASS"
