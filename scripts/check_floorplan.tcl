set def build/msrx_channel/place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}

# TARGETS
set max_utilization 58.0
set max_slvt 28.0
set halo 1.08
set band_width 2.16
set max_band_fill 10.0
set max_chain 1200
set top_layer M6
set pin_layer M5
set memory_orientation {fakeram7_64x256:*key* MY fakeram7_64x256:*sa* R0 fakeregfile_64x64:* R0}
set pin_spans {
    {mac_*} 0.00 0.31
    {plain_* verdict_*} 0.65 1.00
    {cfg_* ctrl_word* status_word*} 0.35 0.67
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory {fakeram7_64x256 fakeregfile_64x64} {
        read_lef $platform/lef/$memory.lef
    }
    read_def $def
} message]} {
    puts "FAIL cannot read $def: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A routed layout has wires in its NETS section. The hold-buffer bands are gone by then.
source [file join [file dirname [info script]] routed_layers.tcl]
lassign [routed_layers $def] segments vias
set routed [expr {[dict size $segments] > 0}]

set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $max_utilization} {
    fail [format "utilization %.1f%% is over %.1f%%" $utilization $max_utilization]
} else {
    pass [format "utilization %.1f%% (at most %.1f%%)" $utilization $max_utilization]
}

# VT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$cells == 0 || $share > $max_slvt} {
    fail [format "SLVT is %.1f%% of %d cells, over %.1f%%" $share $cells $max_slvt]
} else {
    pass [format "SLVT %.1f%% of %d cells (at most %.1f%%)" $share $cells $max_slvt]
}

# MEMORIES
if {[llength $macros] != 3} {
    fail "expected 3 memories, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set expected ""
    foreach {pattern orientation} $memory_orientation {
        if {[string match $pattern $master:$name] && $expected eq ""} {
            set expected $orientation
        }
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected} {
        fail "$name ($master) is [$inst getOrient], expected $expected"
    } else {
        pass "$name ($master) is $expected"
    }
    # The pins stand on the LEF's west edge: MY turns them east, R0 keeps them west.
    if {[$inst getOrient] eq "MY"} {
        set pin_x [$box xMax]
        set inside [expr {[um [$core xMax]] - [um $pin_x]}]
    } else {
        set pin_x [$box xMin]
        set inside [expr {[um $pin_x] - [um [$core xMin]]}]
    }
    if {$inside < 20.0} {
        fail [format "%s has its pin edge %.1f um from the core edge" $name $inside]
    }
    if {[$box yMin] != [$core yMin] && [string match fakeram* $master]} {
        fail "$name does not stand on the inner (south) edge of the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
}

# KEEP-OUTS
set crowded 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo * $dbu) + 1}]
    set y0 [expr {[$box yMin] - round($halo * $dbu) + 1}]
    set x1 [expr {[$box xMax] + round($halo * $dbu) - 1}]
    set y1 [expr {[$box yMax] + round($halo * $dbu) - 1}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr crowded
            if {$crowded <= 5} {
                fail "[$cell getName] lies in the halo of [$inst getName]"
            }
        }
    }
}
if {$crowded == 0} {
    pass "no cell in the [format %.2f $halo] um memory halos"
}

# Bands at the memory pin edges are kept clear by soft blockages until hold repair. Taps may fall inside,
# and legalization may push a few cells in.
set bands 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    incr bands
    set box [$blockage getBBox]
    set band_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set taken 0.0
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set cell_box [$cell getBBox]
        set dx [expr {min([$cell_box xMax], [$box xMax]) - max([$cell_box xMin], [$box xMin])}]
        set dy [expr {min([$cell_box yMax], [$box yMax]) - max([$cell_box yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set taken [expr {$taken + [um $dx] * [um $dy]}]
        }
    }
    set where [format "(%.1f, %.1f) to (%.1f, %.1f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set share [expr {100.0 * $taken / $band_area}]
    if {$share > $max_band_fill || [um [$box getDX]] < $band_width} {
        fail [format "hold-buffer band %s is %.0f%% full or under %.2f um wide" $where $share $band_width]
    } else {
        pass [format "hold-buffer band %s is %.0f%% full" $where $share]
    }
}
if {$routed && $bands == 0} {
    pass "no hold-buffer band is left in the routed layout"
} elseif {$bands != 3} {
    fail "expected 3 hold-buffer bands, found $bands"
}

# PINS
set misplaced 0
set die_width [um [$die dx]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] != [$die yMax] || $layer ne $pin_layer} {
            incr misplaced
            if {$misplaced <= 5} {
                fail [format "pin %s is on %s at (%.2f, %.2f), not on the north edge on %s" \
                    $name $layer [um [$box xMin]] [um [$box yMin]] $pin_layer]
            }
        }
        set fraction [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 / $die_width}]
        foreach {patterns from to} $pin_spans {
            foreach pattern $patterns {
                if {[string match $pattern $name] && ($fraction < $from || $fraction > $to)} {
                    incr misplaced
                    fail [format "pin %s at %.2f of the edge, outside %.2f to %.2f" $name $fraction $from $to]
                }
            }
        }
    }
}
if {$misplaced == 0} {
    pass "all [llength [$block getBTerms]] pins on the north edge on $pin_layer, in their spans"
}

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach script [glob flow/channel/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {line low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $text] {
        if {[[[$block getTech] findLayer $high] getRoutingLevel] > $top_level} {
            fail "$script routes signals up to $high"
        } else {
            pass "$script routes signals on $low to $high"
        }
    }
    if {[regexp {define_pdn_grid[^\n]*-pins\s+(\S+)} $text -> pins] && $pins ne $top_layer} {
        fail "$script puts the supply pins on $pins, not $top_layer"
    }
}
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
dict for {layer count} $segments {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} {
        incr high_wires $count
    }
}
dict for {via count} $vias {
    if {[via_top_level $block $via] > $top_level} {
        incr high_wires $count
    }
}
if {$high_wires} {
    fail "$high_wires wires above $top_layer"
} else {
    pass "no wire above $top_layer"
}

# M1 holds the cell pins and rails, so a signal reaches it only by a via at a pin.
if {$routed} {
    set summary [join [lmap layer [lsort -dictionary [dict keys $segments]] {
        string cat "$layer [dict get $segments $layer]"
    }] ", "]
    if {[dict exists $segments M1]} {
        fail "[dict get $segments M1] signal wires on M1"
    } else {
        pass "signal wires by layer: $summary"
    }
}

# SCAN CHAINS
proc readers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc scan_targets {net} {
    set targets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName]]
            }
        }
        foreach iterm [readers $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $targets
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
# One chain for each scan_in port, and no more than 1,200 flops on any.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains * $max_chain < [dict size $scan_flops]} {
    fail "$chains chains cannot hold [dict size $scan_flops] scan flops at $max_chain each"
}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || $bterm eq ""} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        incr length
        dict incr scan_flops [$target getName]
        set net [[$target findITerm QN] getNet]
        if {$length > 100000} {
            break
        }
    }
    if {$length == 0 && $ended eq ""} {
        continue
    }
    incr stitched
    if {$ended ne "scan_out\[$chain\]"} {
        fail "chain $chain stops after $length flops at [llength $targets] loads, not at scan_out\[$chain\]"
    } elseif {$length > $max_chain} {
        fail "chain $chain holds $length flops, over $max_chain"
    } else {
        pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    }
}
if {$stitched == 0} {
    puts "note no chain is stitched yet, so chains are not judged"
} else {
    set off 0
    set twice 0
    dict for {name count} $scan_flops {
        if {$count == 0} {
            incr off
        } elseif {$count > 1} {
            incr twice
        }
    }
    if {$off || $twice} {
        fail "$off scan flops on no chain, $twice on more than one"
    } else {
        pass "all [dict size $scan_flops] scan flops on exactly one chain"
    }
}

# TEST CONTROLS
# The scan enable reaches every scan flop, and scan_mode the test pin of every clock gate, through
# buffers and pairs of inverters only. A gate whose test pin is tied low would hold its registers while
# the chains shift.
proc reached {port pin pattern} {
    global block
    set found [dict create]
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [readers $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $pin && [string match $pattern $master]} {
                if {!$inverted} {
                    dict set found [$inst getName] 1
                }
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    return $found
}

set reached_flops [reached scan_en SE SDF*]
if {[dict size $reached_flops] != [dict size $scan_flops]} {
    fail "scan_en reaches [dict size $reached_flops] of [dict size $scan_flops] scan flops"
} else {
    pass "scan_en reaches all [dict size $scan_flops] scan flops"
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set reached_gates [reached scan_mode SE ICG*]
set stray 0
foreach gate $gates {
    if {![dict exists $reached_gates [$gate getName]]} {
        incr stray
        if {$stray <= 5} {
            set net [[$gate findITerm SE] getNet]
            set driver "nothing"
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
                    }
                }
            }
            fail "clock gate [$gate getName] has its test pin on $driver, not on scan_mode"
        }
    }
}
if {[llength $gates] == 0} {
    fail "no clock gate"
} elseif {$stray} {
    fail "scan_mode reaches the test pins of [expr {[llength $gates] - $stray}] of [llength $gates] clock gates"
} else {
    pass "scan_mode reaches the test pins of all [llength $gates] clock gates"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
