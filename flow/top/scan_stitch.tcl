set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

set channel_chains 0
foreach mterm [[[$block findInst u_channel0] getMaster] getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
        incr channel_chains
    }
}
set first_chain [expr {6 * $channel_chains}]
set last_chain -1
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index > $last_chain} {
        set last_chain $index
    }
}
set chain_count [expr {$last_chain - $first_chain + 1}]
if {$chain_count < 1} {
    error "scan_stitch: no scan ports left for the top's own chains"
}

# CHAIN ORDER
# The top's flops lie in a U: the north strip, the east strip and the south strip. They are taken in
# order of their angle about the die centre, clockwise from the west end of the north strip, and cut into
# chains of equal length. Each chain then snakes through bands 4 um deep across its own extent.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend flops [list $inst $x $y [expr {-atan2($y - $centre_y, $x - $centre_x)}]]
    }
}
if {[llength $flops] == 0} {
    error "scan_stitch: no scan flops"
}
set flops [lsort -real -index 3 $flops]
set total [llength $flops]

set band [expr {round(4.0 * $dbu)}]
set report [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set xs [lsort -integer [lmap entry $members {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $members {lindex $entry 2}]]
    set wide [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]

    # Bands follow the chain's long side, in the order of the U, and alternate in direction.
    set along [expr {$wide ? 1 : 2}]
    set across [expr {$wide ? 2 : 1}]
    set bands [dict create]
    foreach entry $members {
        dict lappend bands [expr {[lindex $entry $along] / $band}] $entry
    }
    set band_keys [lsort -integer [dict keys $bands]]
    set first_angle [lindex $members 0 3]
    set last_angle [lindex $members end 3]
    set entry_at_low [lindex [lsort -integer -index $along $members] 0]
    if {abs([lindex $entry_at_low 3] - $first_angle) > abs([lindex $entry_at_low 3] - $last_angle)} {
        set band_keys [lreverse $band_keys]
    }
    set order {}
    set rising 1
    foreach key $band_keys {
        set sorted [lsort -integer -index $across [dict get $bands $key]]
        lappend order {*}[expr {$rising ? $sorted : [lreverse $sorted]}]
        set rising [expr {!$rising}]
    }

    set index [expr {$first_chain + $chain}]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$index [$inst getName]"
    }

    # The RTL ties the top's scan outputs low. The tie cell goes, and the port moves onto the net of the
    # last flop.
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match TIE* [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] has a load or a driver other than its tie cell"
        }
        odb::dbInst_destroy $driver
    }
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    odb::dbNet_destroy $output
    puts "SCAN chain $index: [llength $order] flops"
}
close $report
