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
link_design msrx_top

set channels [get_cells -filter "ref_name == msrx_channel" *]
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
set report $::env(REPORT)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt

set file [open $report w]
puts $file [format "corner %s mode %s" $corner $mode]
puts $file [format "setup worst %.1f ps, %d endpoints failing" $setup $setup_failing]
puts $file [format "hold worst %.1f ps, %d endpoints failing" $hold $hold_failing]
close $file
puts [format "FLAT %s %s setup %.1f ps (%d failing), hold %.1f ps (%d failing)" \
    $corner $mode $setup $setup_failing $hold $hold_failing]

if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL"
    exit 1
}
puts "FLAT PASS"
