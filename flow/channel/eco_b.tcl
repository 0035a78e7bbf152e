source flow/common/libraries.tcl
set results build/revb/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
set start build/msrx_channel/route.odb
if {[info exists ::env(ECO_START)]} {
    set start $::env(ECO_START)
}
file mkdir $results
read_db $start
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# STARTING STATE
# Places and sizes of every cell but fill, to count what the ECO moves and resizes.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

remove_fillers
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M6 0.15
global_route -start_incremental

# NETLIST HELPERS
set added {}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_b: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_b: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Nets and cells share one name space in a netlist reader, so a new net takes no cell's name.
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco_b: the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# A new cell, with each pin given as a pin name and a net.
proc add_cell {master name args} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco_b: cannot create $name of $master"
    }
    foreach {pin net} $args {
        [$cell findITerm $pin] connect $net
        touch $net
    }
    lappend ::added $cell
    return $cell
}

# Moves one input pin onto another net.
proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

# Loads of a net other than scan inputs.
proc functional_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_input $iterm]} {
            lappend found $iterm
        }
    }
    return $found
}

# Whether a net reaches an input pin through logic alone, within a few cells.
proc reaches {net target depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$iterm eq $target} {
            return 1
        }
        set inst [$iterm getInst]
        if {$depth == 0 || [[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# EXISTING SIGNALS
set needs_icv_n [pin_net [find_inst {dec_needs_icv$_DFF_P_}] QN]
set advanced_n [pin_net [find_inst {dec_advanced$_DFF_P_}] QN]
set set_exhausted_n [pin_net [find_inst {dec_set_exh$_DFF_P_}] QN]
set status_flops [lmap bit {0 1 2 3} {find_inst [format {verdict_status\[%d\]$_DFFE_PP_} $bit]}]
set emit_code [lmap flop $status_flops {pin_net $flop D}]
set verdict_valid [find_inst {verdict_valid$_SDFF_PP0_}]
set clock_open [find_inst {u_wake.clock_open$_SDFF_PP1_}]
set pn_write_enable [[find_inst u_ram_pn.u_macro] findITerm wen_in]

# The verdict registers' clock gate opens on emit, so its enable is the emit of the RTL.
set net [pin_net [lindex $status_flops 0] CLK]
set gate [driver_of $net]
while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [driver_of [pin_net $gate A]]
}
if {![string match ICG* [[$gate getMaster] getName]]} {
    error "eco_b: the verdict status registers are not behind a clock gate"
}
set emit [pin_net $gate ENA]

foreach bit {1 2} {
    set port [$block findBTerm "ctrl_word\[$bit\]"]
    set ctrl($bit) [$port getNet]
    if {$ctrl($bit) eq "NULL"} {
        set ctrl($bit) [odb::dbNet_create $block "ctrl_word\[$bit\]"]
        $port connect $ctrl($bit)
    }
    touch $ctrl($bit)
}

# The gated logic's reset is buffered from the local reset register's QN through inverters. Its true
# sense is taken from the net of that tree whose driver lies nearest the verdict registers.
lassign [$verdict_valid getLocation] verdict_x verdict_y
set reset_n ""
set nearest 1e30
set queue [list [pin_net [find_inst {u_wake.core_reset_n$_DFF_P_}] QN] 1]
while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
            continue
        }
        set output [pin_net $inst Y]
        set sense [expr {[string match INV* $master] ? !$inverted : $inverted}]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $verdict_x) + abs($y - $verdict_y)}]
        if {!$sense && $distance < $nearest} {
            set reset_n $output
            set nearest $distance
        }
        lappend queue $output $sense
    }
}
if {$reset_n eq ""} {
    error "eco_b: no true reset net in the tree of u_wake.core_reset_n"
}

# PORT BUFFERS
# Each newly read control bit enters through a buffer, as every input port does. On the burn bit, which
# goes straight to a flop, the buffer also keeps hold at a minimum input delay of 0.
set burn_input [new_net ctrl_burn]
add_cell BUFx2_ASAP7_75t_R eco_ctrl_burn A $ctrl(1) Y $burn_input
set clear_input [new_net ctrl_clear]
add_cell BUFx2_ASAP7_75t_R eco_ctrl_clear A $ctrl(2) Y $clear_input

# BURN AND KEEP
set burn [add_cell SDFHx1_ASAP7_75t_R {dec_burn$_DFF_P_} D $burn_input QN [new_net dec_burn_n]]
set dec_keep [new_net dec_keep]
add_cell NOR2x1_ASAP7_75t_R eco_dec_keep A [pin_net $burn QN] B $needs_icv_n Y $dec_keep

# An ICV failure with burn set keeps its advance, so the restore, the mask's return to the store and
# the clear of the exhausted flag are all masked. The restore is masked on dec_advanced, ahead of the
# ICV compare, where it costs no time on the path from the compare to the PN table's write enable.
# dec_advanced feeds only the restore, so each of its loads must reach the write enable or the
# return's flop.
# A hold buffer on the scan path is no load of the restore.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![is_scan_input $load] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

set revive_input [[find_inst {revive_mask$_SDFF_PP0_}] findITerm D]
set restore_loads {}
foreach iterm [functional_loads $advanced_n] {
    if {[scan_only $iterm]} {
        continue
    }
    set on_restore 0
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && ([reaches [$output getNet] $pn_write_enable 6] || [reaches [$output getNet] $revive_input 6])} {
            set on_restore 1
        }
    }
    if {!$on_restore} {
        error "eco_b: a load of dec_advanced reaches neither the restore nor the mask's return"
    }
    lappend restore_loads $iterm
}
if {[llength $restore_loads] == 0} {
    error "eco_b: dec_advanced has no load"
}
set advanced_kept [new_net dec_advanced_kept_n]
add_cell OR2x2_ASAP7_75t_L eco_restore_keep A $advanced_n B $dec_keep Y $advanced_kept
foreach iterm $restore_loads {
    move_pin $iterm $advanced_kept
}

# A failure that keeps its advance hands no committed value to the frame that follows it, which
# keeps the value that it read. The keep is taken on the choice of the follower, which is known a
# cycle ahead, and not on the failure, which comes from the ICV compare.
foreach slot {0 1 2} {
    set handover [find_inst [format {handover_valid\[%d\]$_SDFF_PP0_} $slot]]
    set handover_kept [new_net handover_kept$slot]
    add_cell OA21x2_ASAP7_75t_R eco_handover_keep$slot A1 [pin_net $burn QN] A2 $needs_icv_n \
        B [pin_net $handover D] Y $handover_kept
    move_pin [$handover findITerm D] $handover_kept
}

set set_exhausted_kept [new_net dec_set_exh_kept_n]
set exhausted_loads [functional_loads $set_exhausted_n]
add_cell OR2x2_ASAP7_75t_R eco_exhausted_keep A $set_exhausted_n B $dec_keep Y $set_exhausted_kept
foreach iterm $exhausted_loads {
    move_pin $iterm $set_exhausted_kept
}

# FAIL LOCKOUT FLOPS
# The count and lock hold their true value and drive status_word bits 6:4 and 2 through inverters
# from QN. The tie cells of those bits go. The inverters also drive the wire to the ports at the edge,
# on which an INVx1 missed the slew limit by 3 ps.
set names {{fail_count\[0\]$_SDFFE_PP0P_} {fail_count\[1\]$_SDFFE_PP0P_} {fail_count\[2\]$_SDFFE_PP0P_} {fail_locked$_SDFFE_PP0P_}}
set ports {4 5 6 2}
set lockout {}
foreach name $names port $ports index {0 1 2 3} {
    set output [[$block findBTerm "status_word\[$port\]"] getNet]
    set tie [driver_of $output]
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "eco_b: status_word\[$port\] is not tied low"
    }
    odb::dbInst_destroy $tie
    touch $output
    set next($index) [new_net lockout_next$index]
    set flop [add_cell SDFHx1_ASAP7_75t_R $name D $next($index) QN [new_net lockout_n$index]]
    add_cell INVx3_ASAP7_75t_R eco_lockout_value$index A [pin_net $flop QN] Y $output
    set value($index) $output
    set value_n($index) [pin_net $flop QN]
    lappend lockout $flop
}
lassign [lmap index {0 1 2 3} {set value($index)}] count0 count1 count2 locked
set locked_n $value_n(3)

# VERDICT STATUS WHILE LOCKED
# Code 9 sets bits 3 and 0 and clears bits 2 and 1.
foreach flop $status_flops bit {0 1 2 3} code $emit_code {
    set status_next [new_net verdict_status_next$bit]
    if {$bit == 0 || $bit == 3} {
        add_cell OR2x2_ASAP7_75t_L eco_verdict_status$bit A $code B $locked Y $status_next
    } else {
        add_cell AND2x2_ASAP7_75t_L eco_verdict_status$bit A $code B $locked_n Y $status_next
    }
    move_pin [$flop findITerm D] $status_next
}

# FAIL COUNTER
# An ICV failure (code 2) counts up and a pass (code 0) clears the count, each only on emit while not
# locked. The clear bit of CTRL, registered first, and the reset hold both at zero. Bit 1 of the code comes last from the
# ICV compare, with about 75 ps to spare at the verdict registers, so it enters at the last gate. While
# counting, a set bit 1 takes the raised count and a clear one takes zero; otherwise the count is held.
lassign $emit_code code0 code1 code2 code3
# The clear bit goes straight to a flop as well, through a hold buffer, since the port's minimum
# input delay is 0.
set clear_held [new_net ctrl_clear_held]
add_cell HB3xp67_ASAP7_75t_R eco_ctrl_clear_hold A $clear_input Y $clear_held
set clear [add_cell SDFHx1_ASAP7_75t_R {dec_clear$_DFF_P_} D $clear_held QN [new_net dec_clear_n]]
set clear_n [pin_net $clear QN]
set live [new_net lockout_live]
add_cell AND2x2_ASAP7_75t_R eco_lockout_live A $reset_n B $clear_n Y $live

set low_pair [new_net count_low_pair]
add_cell AND2x2_ASAP7_75t_R eco_count_low_pair A $count0 B $count1 Y $low_pair
set toggled1 [new_net count_toggled1]
add_cell XOR2x1_ASAP7_75t_R eco_count_toggle1 A $count0 B $count1 Y $toggled1
set toggled2 [new_net count_toggled2]
add_cell XOR2x1_ASAP7_75t_R eco_count_toggle2 A $count2 B $low_pair Y $toggled2
foreach index {0 1 2 3} {
    set raised($index) [new_net count_raised$index]
    set held($index) [new_net count_held$index]
    add_cell AND2x2_ASAP7_75t_R eco_count_held$index A $live B $value($index) Y $held($index)
}
add_cell AND2x2_ASAP7_75t_R eco_count_raised0 A $live B $value_n(0) Y $raised(0)
add_cell AND2x2_ASAP7_75t_R eco_count_raised1 A $live B $toggled1 Y $raised(1)
add_cell AND2x2_ASAP7_75t_R eco_count_raised2 A $live B $toggled2 Y $raised(2)
add_cell AND3x1_ASAP7_75t_R eco_count_raised3 A $live B $low_pair C $count2 Y $raised(3)

set fail_or_pass [new_net fail_or_pass]
add_cell NOR3x1_ASAP7_75t_L eco_fail_or_pass A $code3 B $code2 C $code0 Y $fail_or_pass
set counting [new_net counting]
add_cell AND3x2_ASAP7_75t_L eco_counting A $emit B $locked_n C $fail_or_pass Y $counting
set counting_n [new_net counting_n]
add_cell NAND3x1_ASAP7_75t_L eco_counting_n A $emit B $locked_n C $fail_or_pass Y $counting_n
foreach index {0 1 2 3} {
    set chosen [new_net count_chosen$index]
    add_cell AO22x2_ASAP7_75t_L eco_count_chosen$index A1 $counting A2 $raised($index) B1 $counting_n B2 $held($index) \
        Y $chosen
    set kept [new_net count_kept$index]
    add_cell AND2x2_ASAP7_75t_L eco_count_kept$index A $counting_n B $held($index) Y $kept
    add_cell AO21x2_ASAP7_75t_L eco_count_next$index A1 $code1 A2 $chosen B $kept Y $next($index)
}

# ROOT GATE HELD OPEN
# While the clear bit is set, a count or lock that it has still to clear keeps the root gate open.
set lockout_any [new_net lockout_any]
add_cell OR4x1_ASAP7_75t_R eco_lockout_any A $count0 B $count1 C $count2 D $locked Y $lockout_any
set open_next [new_net open_next]
set open_pin [$clock_open findITerm D]
add_cell AO21x1_ASAP7_75t_R eco_open_next A1 $clear_input A2 $lockout_any B [$open_pin getNet] Y $open_next
move_pin $open_pin $open_next

# SCAN INPUT BUFFERS
# Each new flop takes its scan input through a buffer beside it. It keeps hold on the path from the
# flop before it in its chain, which can sit on a leaf of the tree 40 ps earlier.
set scan_buffer [dict create]
foreach flop [concat [list $burn $clear] $lockout] {
    set scan_net [new_net "eco_scan_in[llength [dict keys $scan_buffer]]"]
    [$flop findITerm SI] connect $scan_net
    dict set scan_buffer [$flop getName] \
        [add_cell BUFx2_ASAP7_75t_R "eco_scan_hold[llength [dict keys $scan_buffer]]" Y $scan_net]
}

# PLACEMENT
# Each new cell starts at the mean place of the cells it connects to, first those placed before the ECO,
# then the new ones already placed. Clock, scan enable and nets of high fanout give no place.
set pending $added
for {set round 0} {$round < 6 && [llength $pending] > 0} {incr round} {
    set waiting {}
    foreach cell $pending {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || ![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $cell
            continue
        }
        $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $cell setPlacementStatus PLACED
    }
    set pending $waiting
}
if {[llength $pending] > 0} {
    error "eco_b: no place found for [lmap cell $pending {$cell getName}]"
}

# Only the new cells may move. Every other cell is locked for the legalizer, and takes its status back.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# CLOCK LEAVES
# The new flops join the nearest leaf of the root gate's clock, the one that the verdict registers'
# own gate and verdict_valid hang on. No clock cell is added or moved.
set net [pin_net $verdict_valid CLK]
while {[string match BUF* [[[driver_of $net] getMaster] getName]]} {
    set net [pin_net [driver_of $net] A]
}
set leaves {}
set nets [list $net]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[string match BUF* [$master getName]]} {
            lappend nets [pin_net [$iterm getInst] Y]
        } elseif {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [string match BUF* [[[driver_of $net] getMaster] getName]]} {
        lappend leaves $net
    }
}
foreach flop [concat [list $burn $clear] $lockout] {
    lassign [$flop getLocation] x y
    set nearest 1e30
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $nearest} {
            set leaf $net
            set nearest $distance
        }
    }
    [$flop findITerm CLK] connect $leaf
    touch $leaf
    puts [format "ECO %s on %s, %.1f um from its buffer" [$flop getName] [$leaf getName] [expr {$nearest / double($dbu)}]]
}

# SCAN
# A chain runs from a flop's QN to the next flop's SI, directly or through hold buffers, of which there
# can be a dozen. chain_step gives the pin on a net that leads on, and the flop that it reaches; with
# pure set, only through buffers that carry the chain alone.
proc chain_step {net depth pure} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_scan_input $iterm]} {
            return [list $iterm [$iterm getInst]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [pin_net $inst Y]
        if {$pure && ([llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0)} {
            continue
        }
        if {[llength [set step [chain_step $output [expr {$depth - 1}] $pure]]] > 0} {
            return [list $iterm [lindex $step 1]]
        }
    }
    return {}
}

# Each new flop goes into its chain right after the nearest existing scan flop that is not the last of
# its chain, and takes that flop's scan enable.
foreach flop [concat [list $burn $clear] $lockout] {
    lassign [$flop getLocation] x y
    set candidates {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] ix iy
            lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
        }
    }
    set step {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        set link [pin_net $previous QN]
        if {[llength [set step [chain_step $link 16 1]]] > 0} {
            break
        }
    }
    [$flop findITerm SE] connect [pin_net $previous SE]
    touch [pin_net $previous SE]
    [[dict get $scan_buffer [$flop getName]] findITerm A] connect $link
    touch $link
    move_pin [lindex $step 0] [pin_net $flop QN]
    puts "ECO [$flop getName] stitched after [$previous getName]"
}

set report [open $results/scan_chains.txt w]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$port getNet]
    set length 0
    while {[llength [set step [chain_step $net 16 0]]] > 0} {
        set successor [lindex $step 1]
        puts $report "$chain [$successor getName]"
        set net [pin_net $successor QN]
        incr length
    }
    puts "SCAN chain $chain: $length flops"
    incr chain
}
close $report

# ROUTE
# The wires of every net whose pins changed are taken away and routed again. Untouched nets keep
# their wires, though the router may shift some to make way.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# No timing repair is run here: the new logic meets setup and hold on the global routes, and a repair
# would resize cells that the ECO leaves alone. A miss shows in the reports at the end.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set fill {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_[string map {VT {}} $vt]
    }
}
filler_placement $fill
global_connect
check_placement -verbose

detailed_route -output_drc $results/route_drc.rpt

# ROUTED CHECKS
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set violations 0
if {[file exists $results/route_drc.rpt]} {
    set report [open $results/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "ROUTE violations $violations, unrouted nets $unrouted"
if {$violations > 0 || $unrouted > 0} {
    error "eco_b: $violations violations and $unrouted unrouted nets are left, see $results/route_drc.rpt"
}

# COUNTS
set moved 0
set resized 0
set removed 0
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $entry master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
        incr moved
    }
}
puts "ECO cells added [llength $added], removed $removed, moved $moved, resized $resized, nets rerouted [dict size $touched]"

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
read_sdc flow/msrx_channel.sdc
set_propagated_clock [all_clocks]
read_spef $results/route.spef

# REPORTS
report_design_area
set cells 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        incr cells
    }
}
puts "ROUTE cells $cells without fill"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ROUTE failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
report_checks -path_delay max -through [get_cells eco_*] -group_path_count 10 -digits 1 > $results/route_eco_paths.txt
report_checks -path_delay min -through [get_cells eco_*] -group_path_count 10 -digits 1 > $results/route_eco_hold_paths.txt
report_clock_skew -digits 1 > $results/route_skew.txt
report_clock_latency -digits 1 >> $results/route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_rules.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/route_hold_paths.txt

write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v
