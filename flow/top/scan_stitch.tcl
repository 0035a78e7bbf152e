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
# CLOCK DOMAINS
# Each chain holds one clock's flops. The pclk flops of the APB bridge take the last chain, and the clk
# flops share the others. A flop's clock is traced back through any clock gate to the port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan_stitch: no clock port found behind [[$iterm getInst] getName]"
}
set core_flops {}
set apb_flops {}
foreach entry $flops {
    set port [clock_port [[lindex $entry 0] findITerm CLK]]
    if {$port eq "pclk"} {
        lappend apb_flops $entry
    } elseif {$port eq "clk"} {
        lappend core_flops $entry
    } else {
        error "scan_stitch: [[lindex $entry 0] getName] is clocked from $port"
    }
}
if {[llength $apb_flops] == 0 || $chain_count < 2} {
    error "scan_stitch: expected pclk flops and at least two chains"
}
set core_flops [lsort -real -index 3 $core_flops]
set core_count [llength $core_flops]
set core_chains [expr {$chain_count - 1}]

set band [expr {round(4.0 * $dbu)}]
set report [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $core_chains} {
        set members [lrange $core_flops [expr {$chain * $core_count / $core_chains}] \
            [expr {($chain + 1) * $core_count / $core_chains - 1}]]
    } else {
        set members [lsort -real -index 3 $apb_flops]
    }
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
