source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/place.odb
read_sdc flow/msrx_channel.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ROOT GATE AND MEMORY CLOCKS
# The root gate is the clock gate that drives the memories' clock pins.
set root_gate ""
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                if {$root_gate ne "" && $root_gate ne [$driver getInst]} {
                    error "cts: the memories hang on two clock gates, [$root_gate getName] and [[$driver getInst] getName]"
                }
                lappend memory_clocks $iterm
                set root_gate [$driver getInst]
            }
        }
    }
}
if {[llength $memory_clocks] != 4} {
    error "cts: found [llength $memory_clocks] memory clock pins on clock gates, expected 4"
}
set clock_port_net [[$block findBTerm clk] getNet]
if {[[$root_gate findITerm CLK] getNet] ne $clock_port_net} {
    error "cts: the gate [$root_gate getName] that clocks the memories is not on the clock port"
}
puts "CTS root gate [$root_gate getName]"

# Register clock pins behind a gate, through buffers and the group gates. The tree builder may move the
# root gate, but every register that it gated must stay behind it.
proc gated_registers {gate} {
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[string match BUF* $name]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDF* $name]} {
                incr count
            }
        }
    }
    return $count
}

# The tree builder would put the memories on a macro tree of their own, clocked well before the
# registers. They are taken off the root net here and hung on the register tree once it is built.
foreach iterm $memory_clocks {
    $iterm disconnect
}
set gated_before [gated_registers $root_gate]

# CLOCK TREE
# Skew is bounded, since the tree builder would otherwise spend it on setup and lose hold at the ports.
# The slew aim of 60 ps holds at the slow corner, which leaves the typical corner well inside sign-off's 60.
clock_tree_synthesis -max_skew 30 -max_slew 60 -no_gate_clones \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

set gated_after [gated_registers $root_gate]
if {$gated_after != $gated_before} {
    error "cts: the root gate clocks $gated_after registers after the tree, $gated_before before"
}
set stages 0
set net [[$root_gate findITerm CLK] getNet]
while {$net ne $clock_port_net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    incr stages
}
lassign [$root_gate getLocation] x y
puts [format "CTS root gate at (%.1f, %.1f) um behind %d buffers, clocking %d registers" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $stages $gated_after]

# MEMORIES ON THE REGISTER TREE
# Registers near the memories hang mostly behind group gates, so the nearest leaf buffer of the root
# net can stand 45 um away, which gave the PN table 190 ps of clock slew. Each memory gets a leaf buffer
# of its own at its clock pin, driven by the net above the leaves that passes nearest to the pin. A memory
# clock pin loads 25 fF, so the buffer is a strong one.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feeds {}
set nets [list [[$root_gate findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match BUF* [$master getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [string match BUF* [[$driver getMaster] getName]]} {
        lappend feeds [[$driver findITerm A] getNet]
    }
}

# The PN table's read and write clocks share one buffer.
foreach iterm $memory_clocks {
    set memory [$iterm getInst]
    set memory_net [$block findNet "[$memory getName]_clock"]
    if {$memory_net eq "NULL"} {
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set nearest_distance 1e30
        foreach net [lsort -unique $feeds] {
            foreach other [$net getITerms] {
                lassign [[$other getInst] getLocation] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $net
                    set nearest_distance $distance
                }
            }
        }
        set memory_net [odb::dbNet_create $block "[$memory getName]_clock"]
        $memory_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $memory_buffer "[$memory getName]_clock_buffer"]
        [$buffer findITerm A] connect $nearest
        [$buffer findITerm Y] connect $memory_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "CTS %s clocked by its own buffer from %s, %.1f um away" [$memory getName] \
            [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    }
    $iterm connect $memory_net
}
repair_clock_nets

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it
# stands, on estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The hold bands beside the memories have kept their room free for hold buffers until now.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Setup keeps 15 ps in hand for the fast corner's hold buffers and the routed wires, which come later.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
puts "CTS cells [llength [$block getInsts]]"
report_clock_skew -digits 1 > $results/cts_skew.txt
report_clock_latency -digits 1 >> $results/cts_skew.txt
set report [open $results/cts_skew.txt a]
puts $report [format "\nMean register arrival %.1f ps" [mean_clock_arrival clk]]
foreach iterm $memory_clocks {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable arrival [list report_arrival -digits 1 [get_pins $pin]]
    puts $report "$pin [string trim $arrival]"
}
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "CTS failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/cts_hold_paths.txt

# SUPPLY PINS
# Cells put in with insert_buffer, such as the memories' clock buffers, are not tied to the rails, so the
# grid's connection rules are applied again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $results/cts.odb
write_def $results/cts.def
