set block [ord::get_db_block]

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set chain_count [llength [lsearch -all -glob $ports {scan_in\[*\]}]]
if {$chain_count == 0 || $chain_count != [llength [lsearch -all -glob $ports {scan_out\[*\]}]]} {
    error "scan_stitch: scan_in and scan_out ports do not pair up"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] == 0} {
    error "scan_stitch: no scan flops"
}

# ORDER
# The core is cut into vertical strips of equal flop count, one chain each. A chain enters at the north
# end of its strip, runs south through its west half and back north through its east half, so both ends
# lie by the scan pins on the north edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set report [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [concat $down $up]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain [$inst getName]"
        incr position
    }

    # The scan output was tied low in the RTL. Its tie cell goes, and the port moves onto the net of the
    # last flop, which keeps its other loads.
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match TIE* [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] has a load or a driver other than its tie cell"
        }
        odb::dbInst_destroy $driver
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    odb::dbNet_destroy $output
    puts "SCAN chain $chain: [llength $order] flops"
}
close $report
