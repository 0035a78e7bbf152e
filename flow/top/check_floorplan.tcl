set def build/msrx_top/place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set channel_lef build/msrx_channel/final/msrx_channel.lef
if {[info exists ::env(CHANNEL_LEF)]} {
    set channel_lef $::env(CHANNEL_LEF)
}

# TARGETS
set aspect 1.6
set aspect_tolerance 0.01
set max_gap 10.0
set halo 1.08
set top_layer M7
set supply_layers {M8 M9}
set max_chain 1200
set rows {north {u_channel0 u_channel1 u_channel2} south {u_channel3 u_channel4 u_channel5}}
set orientations {north R0 south MX}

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
    read_lef $channel_lef
    read_def $def
} message]} {
    puts "FAIL cannot read $def: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $aspect) > $aspect * $aspect_tolerance} {
    fail [format "die %.3f x %.3f um is %.3f:1, not %.1f:1" $die_width $die_height $ratio $aspect]
} else {
    pass [format "die %.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]
}

# PARTITIONS
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "msrx_channel"} {
        dict set boxes [$inst getName] [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
}
if {[dict size $boxes] != 6} {
    fail "expected six msrx_channel partitions, found [dict size $boxes]"
    puts "check_floorplan: $failures failures"
    exit 1
}
foreach {row names} $rows {
    set previous ""
    foreach name $names {
        if {![dict exists $boxes $name]} {
            fail "no partition $name"
            continue
        }
        set inst [$block findInst $name]
        set box [dict get $boxes $name]
        set orientation [$inst getOrient]
        if {$orientation ne [dict get $orientations $row]} {
            fail "$name is $orientation, expected [dict get $orientations $row]"
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {($row eq "north") != ($centre > [$die yMax] / 2.0)} {
            fail "$name is not in the $row row"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[dict get $boxes $previous] xMax]}]]
            if {$gap < 0 || $gap > $max_gap} {
                fail [format "gap between %s and %s is %.2f um, not 0 to %.1f" $previous $name $gap $max_gap]
            } else {
                pass [format "gap between %s and %s is %.2f um" $previous $name $gap]
            }
        }
        set previous $name
    }
}
foreach north [dict get $rows north] south [dict get $rows south] {
    set upper [dict get $boxes $north]
    set lower [dict get $boxes $south]
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {[$upper xMin] != [$lower xMin]} {
        fail "$north and $south are not in one column"
    } elseif {$gap < 0 || $gap > $max_gap} {
        fail [format "gap between %s and %s is %.2f um, not 0 to %.1f" $south $north $gap $max_gap]
    } else {
        pass [format "%s over %s, gap %.2f um" $north $south $gap]
    }
}

# The channels' pins face the strips: the top edge of the view is the north edge of the north row and
# the south edge of the mirrored south row.
foreach {row names} $rows {
    foreach name $names {
        set inst [$block findInst $name]
        set box [dict get $boxes $name]
        set pin_y [[[$inst findITerm mac_valid] getBBox] yMin]
        set to_north [expr {[$box yMax] - $pin_y}]
        set to_south [expr {$pin_y - [$box yMin]}]
        if {($row eq "north") != ($to_north < $to_south)} {
            fail "$name has its pins on the edge away from the $row strip"
        }
    }
}

# KEEP-OUTS
# No cell of the top lies on a partition, in its halo, or in a column gap.
set crowded 0
set margin [expr {round($halo * $dbu)}]
set keep_outs {}
dict for {name box} $boxes {
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach north [lrange [dict get $rows north] 0 end-1] next [lrange [dict get $rows north] 1 end] \
        south [lrange [dict get $rows south] 0 end-1] {
    lappend keep_outs [list [[dict get $boxes $north] xMax] [[dict get $boxes $south] yMin] \
        [[dict get $boxes $next] xMin] [[dict get $boxes $north] yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr crowded
            if {$crowded <= 5} {
                fail [format "%s at (%.2f, %.2f) lies on a partition, its halo or a column gap" \
                    [$inst getName] [um [$box xMin]] [um [$box yMin]]]
            }
            break
        }
    }
}
if {$crowded == 0} {
    pass "no cell on a partition, in its [format %.2f $halo] um halo or in a column gap"
} elseif {$crowded > 5} {
    fail "[expr {$crowded - 5}] more cells in keep-outs"
}

# PINS
set north_row_bottom [[dict get $boxes u_channel0] yMin]
set south_row_top [[dict get $boxes u_channel3] yMax]
set sides {
    {mac0_* mac1_* mac2_*} west north
    {mac3_* mac4_* mac5_*} west south
    {axis_* cpl_*} east any
    {apb_* clk pclk rst_n presetn} north any
    {scan_*} south any
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {patterns side half} $sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
                set expected_half $half
            }
        }
    }
    set pins [$bterm getBPins]
    if {$expected eq "" || [llength $pins] == 0} {
        incr misplaced
        fail "pin $name is unplaced or belongs to no side"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    set layer [[$box getTechLayer] getName]
    set level [[$box getTechLayer] getRoutingLevel]
    set half [expr {([$box yMin] + [$box yMax]) / 2 >= $north_row_bottom ? "north" :
                    ([$box yMin] + [$box yMax]) / 2 <= $south_row_top ? "south" : "middle"}]
    if {$side ne $expected || ($expected_half ne "any" && $half ne $expected_half)
            || $level > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "pin $name is on the $side edge ($half) on $layer, expected $expected"
        }
    }
}
if {$misplaced == 0} {
    pass "all [llength [$block getBTerms]] pins on their sides, at $top_layer or below"
} elseif {$misplaced > 5} {
    fail "[expr {$misplaced - 5}] more pins misplaced"
}

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach script [glob flow/top/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {line low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $text] {
        if {[[[$block getTech] findLayer $high] getRoutingLevel] > $top_level} {
            fail "$script routes signals up to $high"
        } else {
            pass "$script routes signals on $low to $high"
        }
    }
}
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr stray
            }
        }
    }
}
source scripts/routed_layers.tcl
lassign [routed_layers $def] segments vias
dict for {layer count} $segments {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} {
        incr stray $count
    }
}
dict for {via count} $vias {
    if {[via_top_level $block $via] > $top_level} {
        incr stray $count
    }
}
if {$stray} {
    fail "$stray signal wires on $supply_layers"
} else {
    pass "no signal wire above $top_layer"
}

# M1 holds the cell pins and rails, so a signal reaches it only by a via at a pin.
if {[dict size $segments]} {
    set summary [join [lmap layer [lsort -dictionary [dict keys $segments]] {
        string cat "$layer [dict get $segments $layer]"
    }] ", "]
    if {[dict exists $segments M1]} {
        fail "[dict get $segments M1] signal wires on M1"
    } else {
        pass "signal wires by layer: $summary"
    }
}

# SCAN CHAINS OF THE TOP
# The top's own chains start at the scan ports after the channels' ones and run through the top's flops
# only, through buffers and inverters at most, to the scan output of the same index.
set channel_chains 0
foreach mterm [[[$block findInst u_channel0] getMaster] getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
        incr channel_chains
    }
}
proc next_targets {net} {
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
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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
set seen [dict create]
set top_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr top_flops
    }
}
set index [expr {6 * $channel_chains}]
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL" && $bterm ne ""} {
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$length <= $top_flops} {
        set targets [next_targets $net]
        if {[llength $targets] != 1} {
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        incr length
        dict incr seen [$target getName]
        set net [[$target findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$index\]"} {
        fail "chain $index stops after $length flops, not at scan_out\[$index\]"
    } elseif {$length > $max_chain} {
        fail "chain $index holds $length flops, over $max_chain"
    } else {
        pass "chain $index: $length flops"
    }
    incr index
}
set twice 0
dict for {name count} $seen {
    if {$count > 1} {
        incr twice
    }
}
if {[dict size $seen] != $top_flops || $twice} {
    fail "the top's chains hold [dict size $seen] of $top_flops scan flops, $twice of them twice"
} else {
    pass "all $top_flops scan flops of the top on exactly one chain"
}

# CLOCK GATE TEST PINS
# scan_mode reaches the test pin of every clock gate of the top through buffers and pairs of inverters
# only, so that the gates open while the chains shift.
set reached [dict create]
set pending [list [list [[$block findBTerm scan_mode] getNet] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            if {!$inverted} {
                dict set reached [$inst getName] 1
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
}
set gates 0
set stray 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    if {![dict exists $reached [$inst getName]]} {
        incr stray
        if {$stray <= 5} {
            fail "clock gate [$inst getName] has its test pin off scan_mode"
        }
    }
}
if {$stray} {
    fail "scan_mode reaches the test pins of [expr {$gates - $stray}] of $gates clock gates"
} else {
    pass "scan_mode reaches the test pins of all $gates clock gates"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
