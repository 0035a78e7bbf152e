if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
    error "flat_timing: CORNER must be SS or FF"
}
set corner $::env(CORNER)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
foreach name {TOP_NETLIST TOP_DEF CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF SIGNOFF_DIR REPORT} {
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

# PORT REFERENCES
# The port budgets count from the register that the top's sign-off picked at this corner. Left to itself,
# the SDC would take the register nearest the mean over the channels' registers too, whose clock shares
# nothing with the top's port registers but the clock pin. Sign-off must have run on the same layout.
set signoff_dir $::env(SIGNOFF_DIR)
set signoff_report $signoff_dir/report.json
set signoff_sdc $signoff_dir/timing/$mode/$corner/effective.sdc
foreach file [list $signoff_report $signoff_sdc] {
    if {![file exists $file]} {
        error "flat_timing: $file does not exist, so the port budgets have no reference"
    }
}
set digest [lindex [exec sha256sum $::env(TOP_DEF)] 0]
set file [open $signoff_report]
set text [read $file]
close $file
if {![regexp "\"\[^\"\]*\\.def\": \"$digest\"" $text]} {
    error "flat_timing: the sign-off run in $signoff_dir is not of $::env(TOP_DEF)"
}

set signoff_references {}
set file [open $signoff_sdc]
foreach line [split [read $file] \n] {
    set pattern {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] -(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    if {[regexp $pattern $line -> direction clock side pin port]} {
        dict set signoff_references $direction $clock $side $port $pin
    }
}
close $file
if {![dict size $signoff_references]} {
    error "flat_timing: $signoff_sdc sets no port delay with a reference register"
}

# Each port delay that the SDC sets is sent on with the sign-off register of its port, clock and side.
set port_budgets {}
set flat_references {}
set used_references {}
foreach command {set_input_delay set_output_delay} {
    rename $command ::flat_$command
    interp alias {} $command {} referenced_delay $command
}
proc referenced_delay {command args} {
    upvar #0 signoff_references references port_budgets budgets flat_references picked used_references used
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set clock ""
    set pin_at -1
    set delay ""
    set sides {}
    for {set at 0} {$at < [llength $args] - 1} {incr at} {
        set word [lindex $args $at]
        switch -- $word {
            -clock { set clock [get_name [get_clocks [lindex $args [incr at]]]] }
            -reference_pin { set pin_at [incr at] }
            -min - -max { lappend sides [string range $word 1 end] }
            default {
                if {[string is double -strict $word]} {
                    set delay $word
                }
            }
        }
    }
    if {$clock eq "" || $pin_at < 0 || $delay eq ""} {
        error "flat_timing: $command $args names no clock, reference register or delay"
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    dict set picked $clock [get_full_name [lindex $args $pin_at]]

    set groups {}
    foreach port [get_ports [lindex $args end]] {
        set name [get_full_name $port]
        set reference {}
        foreach side $sides {
            if {![dict exists $references $direction $clock $side $name]} {
                error "flat_timing: sign-off set no $side $direction delay on $name against $clock"
            }
            lappend reference [dict get $references $direction $clock $side $name]
        }
        if {[llength [lsort -unique $reference]] != 1} {
            error "flat_timing: sign-off counts the min and max delays of $name from different registers"
        }
        dict lappend groups [lindex $reference 0] $port
        if {"max" in $sides} {
            dict set budgets $name [list $direction $clock $delay $port]
        }
    }
    dict for {reference ports} $groups {
        set pins [get_pins -quiet $reference]
        if {[llength $pins] != 1} {
            error "flat_timing: the sign-off reference register $reference is not in the flat netlist"
        }
        dict set used $clock $reference $pins
        ::flat_$command {*}[lreplace [lrange $args 0 end-1] $pin_at $pin_at $pins] $ports
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc flow/msrx_top.sdc
set_propagated_clock [all_clocks]
foreach command {set_input_delay set_output_delay} {
    interp alias {} $command {}
    rename ::flat_$command $command
}
if {![dict size $port_budgets]} {
    error "flat_timing: the SDC set no port budget"
}
foreach direction {input output} {
    dict for {clock sides} [dict get $signoff_references $direction] {
        foreach name [dict keys [dict get $sides max]] {
            if {![dict exists $port_budgets $name]} {
                error "flat_timing: sign-off timed $name against $clock, which has no budget here"
            }
        }
    }
}

# REPORTS
# Paths from register to register are judged, inside each copy and across its boundary, and so is every
# path from or to a port with a budget.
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
set all_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set all_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

proc clock_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 1 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "flat_timing: no arrival of $clock at [get_full_name $pin]"
    }
    return "$early to $late ps"
}
set reference_lines {}
dict for {clock references} $used_references {
    dict for {name pin} $references {
        lappend reference_lines [format "reference %s: %s from %s, clock at %s (nearest the flat mean: %s)" \
            $clock $name $signoff_dir [clock_arrival $clock $pin] [dict get $flat_references $clock]]
    }
}

# PORT PATHS
# One row for each interface, direction, clock and budget. The SDC keeps hold on every clocked port, so a
# row with no hold path is an error. Setup can be cut, as on the scan ports in functional mode.
# The layout tool times an output delay's reference register as a capture clock (early for setup, late
# for hold, with credit for the shared tree), where sign-off takes the data path's own side and gives no
# credit. Output rows therefore read up to the reference's early-to-late spread stricter than sign-off.
set port_groups {}
dict for {name budget} $port_budgets {
    lassign $budget direction clock delay port
    if {![regexp {^[A-Za-z]+} $name interface]} {
        set interface $name
    }
    dict lappend port_groups [list $interface $direction $clock $delay] $port
}
proc port_slack {delay direction ports} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set failing [find_timing_paths -path_delay $delay $side $ports -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    return [list [sta::time_sta_ui [[lindex $paths 0] slack]] [llength $failing]]
}
set port_lines {}
set port_setup {}
set port_hold {}
set port_failing 0
foreach key [lsort -dictionary [dict keys $port_groups]] {
    lassign $key interface direction clock delay
    set ports [dict get $port_groups $key]
    set figures {}
    foreach {delay_type check} {max setup min hold} {
        set result [port_slack $delay_type $direction $ports]
        if {![llength $result] && $check eq "hold"} {
            error "flat_timing: no hold path from or to the $interface $direction ports against $clock"
        }
        if {![llength $result]} {
            lappend figures "setup not timed"
            continue
        }
        lassign $result slack failing
        lappend port_$check $slack
        incr port_failing $failing
        lappend figures [format "%s %.1f ps (%d failing)" $check $slack $failing]
    }
    lappend port_lines [format "%s %s ports (%d, %s, budget %.0f ps): %s" $interface $direction \
        [llength $ports] $clock $delay [join $figures ", "]]
}
if {![llength $port_setup] || ![llength $port_hold]} {
    error "flat_timing: port paths are timed for one check only"
}
set port_setup [tcl::mathfunc::min {*}$port_setup]
set port_hold [tcl::mathfunc::min {*}$port_hold]

set report $::env(REPORT)
set inputs {}
set outputs {}
dict for {name budget} $port_budgets {
    lappend [expr {[lindex $budget 0] eq "input" ? "inputs" : "outputs"}] [lindex $budget 3]
}
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -digits 1 > $report.setup.txt
report_checks -path_delay min -from $registers -to $registers -group_path_count 10 -digits 1 > $report.hold.txt
report_checks -path_delay max -from $inputs -group_path_count 5 -format full_clock_expanded -digits 1 > $report.ports_setup.txt
report_checks -path_delay max -to $outputs -group_path_count 5 -format full_clock_expanded -digits 1 >> $report.ports_setup.txt
report_checks -path_delay min -from $inputs -group_path_count 5 -format full_clock_expanded -digits 1 > $report.ports_hold.txt
report_checks -path_delay min -to $outputs -group_path_count 5 -format full_clock_expanded -digits 1 >> $report.ports_hold.txt

set file [open $report w]
puts $file [format "corner %s mode %s" $corner $mode]
puts $file [format "register paths: setup worst %.1f ps, %d endpoints failing" $setup $setup_failing]
puts $file [format "register paths: hold worst %.1f ps, %d endpoints failing" $hold $hold_failing]
puts $file [join $reference_lines \n]
puts $file [join $port_lines \n]
puts $file [format "port paths: setup worst %.1f ps, hold worst %.1f ps, %d endpoints failing" $port_setup $port_hold $port_failing]
puts $file [format "all paths: setup worst %.1f ps, hold worst %.1f ps" $all_setup $all_hold]
close $file
puts [format "FLAT %s %s registers: setup %.1f ps (%d failing), hold %.1f ps (%d failing); ports: setup %.1f ps, hold %.1f ps (%d failing)" \
    $corner $mode $setup $setup_failing $hold $hold_failing $port_setup $port_hold $port_failing]

if {$setup < 0 || $hold < 0 || $port_setup < 0 || $port_hold < 0} {
    puts "FLAT FAIL"
    exit 1
}
puts "FLAT PASS"
