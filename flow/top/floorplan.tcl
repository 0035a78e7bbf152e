source flow/common/libraries.tcl
source flow/top/views.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}

read_verilog $results/synth.v
link_design msrx_top
read_sdc flow/msrx_top.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}
proc area_of {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# PARTITIONS
set channels [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "msrx_channel"} {
        dict set channels [$inst getName] $inst
    }
}
if {[lsort [dict keys $channels]] ne {u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5}} {
    error "floorplan: expected u_channel0 to u_channel5, found [dict keys $channels]"
}
set channel_master [[dict get $channels u_channel0] getMaster]
set channel_width [um [$channel_master getWidth]]
set channel_height [um [$channel_master getHeight]]

# FEED STRIP HEIGHT
# The worst cross-section of a strip lies between its second and third channel: the plaintext and verdict
# streams of the first two channels, the MAC stream of the third and the register bus with its answers.
proc pin_count {master patterns} {
    set count 0
    foreach mterm [$master getMTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$mterm getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}
proc register_count {prefix} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$prefix*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            incr count
        }
    }
    return $count
}
set mac_wires [pin_count $channel_master {mac_*}]
set stream_wires [pin_count $channel_master {plain_* verdict_*}]
set bus_wires [expr {[register_count u_bus_north_east.] + [register_count u_rsp_north_east.]}]
set crossing_wires [expr {2 * $stream_wires + $mac_wires + $bus_wires}]

# The platform lays seven M2 tracks in each 0.27 um row. The strip's own cells take most of M2 for pins,
# and the grid's via stacks to M7 take one M4 and one M6 track in each row where they cross a strap.
set m2_tracks [expr {7 / 0.27}]
set m4_tracks [expr {double($dbu) / [[$tech findLayer M4] getPitch]}]
set m6_tracks [expr {double($dbu) / [[$tech findLayer M6] getPitch]}]
set usable_tracks [expr {0.30 * $m2_tracks + 0.65 * $m4_tracks + 0.60 * $m6_tracks}]
set strip_fill 0.60
set strip_height [snap_up [expr {$crossing_wires / ($usable_tracks * $strip_fill)}] 2.16]
puts [format "STRIP %d wires (2 x %d streams, %d MAC, %d bus), %.1f usable tracks/um at %.0f%%: %.2f um" \
    $crossing_wires $stream_wires $mac_wires $bus_wires $usable_tracks [expr {100 * $strip_fill}] $strip_height]

# EAST STRIP NEED
# The merges, egress buffers with their gearboxes and completion queues sit in the east strip. Their area
# is estimated from their registers, grown to scan flops, with the top's ratio of all cells to registers,
# and 10% for layout.
set register_area 0.0
set total_area 0.0
set east_register_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [area_of $inst]
    set total_area [expr {$total_area + $area}]
    if {![$master isSequential]} {
        continue
    }
    set register_area [expr {$register_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(g_lane\[\d\]\.u_(gearbox|cpl_queue)|u_stream_merge|u_cpl_merge)\.} $name]} {
        set scan_area $area
        if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
            set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
            set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
        }
        set east_register_area [expr {$east_register_area + $scan_area}]
    }
}
set east_area [expr {1.10 * $east_register_area * $total_area / $register_area}]
set east_utilization 0.55

# DIE
# The height is two rows of channels, the gap between them and the two strips. The width follows from
# the outline's 1.6:1, and the east strip takes what is left beside the three columns.
set margin 2.16
set gap 4.32
set max_gap 10.0
set aspect 1.6
set die_height [expr {2 * $margin + 2 * $strip_height + 2 * $channel_height + $gap}]
set core_height [expr {$die_height - 2 * $margin}]
set columns_width [expr {3 * $channel_width + 2 * $gap}]
set east_need [expr {$east_area / $east_utilization / $core_height}]
set die_width [snap_up [expr {max($aspect * $die_height, 2 * $margin + $columns_width + $east_need)}] 0.432]
set east_width [expr {$die_width - 2 * $margin - $columns_width}]
puts [format "DIE %.3f x %.3f um (%.3f:1), channel %.3f x %.3f, gaps %.2f, strips %.2f, east strip %.2f (needs %.2f for %.0f um2)" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel_width $channel_height $gap $strip_height \
    $east_width $east_need $east_area]
if {$gap > $max_gap} {
    error "floorplan: gap of $gap um between partitions is over $max_gap um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# PARTITION PLACEMENT
# Channels 0 to 2 form the north row and 3 to 5 the south row, west to east. The south row is mirrored
# about the x axis, so every channel has its pins on the edge that faces a strip. Origins are on 0.432 um
# in x, so the channel pins fall on the top's M5 tracks.
set south_y [expr {$margin + $strip_height}]
set north_y [snap_up [expr {$south_y + $channel_height + $gap}] 0.54]
foreach {name column row} {u_channel0 0 north u_channel1 1 north u_channel2 2 north
                           u_channel3 0 south u_channel4 1 south u_channel5 2 south} {
    set x [snap_up [expr {$margin + $column * ($channel_width + $gap)}] 0.432]
    if {$row eq "north"} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
    }
    [dict get $channels $name] setPlacementStatus FIRM
}
set column_x {}
foreach name {u_channel0 u_channel1 u_channel2} {
    set box [[dict get $channels $name] getBBox]
    lappend column_x [um [$box xMin]] [um [$box xMax]]
}
set north_top [expr {$north_y + $channel_height}]

# KEEP-OUTS
# The column gaps are left to routing and get no rows, so the top's repeaters between the two rows stand
# in the row gap. Rows stop 1.08 um short of every channel.
set halo 1.08
foreach {west east} [lrange $column_x 1 end-1] {
    create_blockage -region [list $west $south_y $east $north_top]
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width [expr {$gap + 0.01}]

# SCAN FLOPS
# The swap makes new instances, so it comes before the pipeline registers are placed.
source flow/common/scan_swap.tcl

# PIPELINE REGISTERS
# The placer would gather a pipeline's stages at one end of its strip, since that costs no wire, and a
# fence around a module shuts out its gates and the repair buffers. The pipeline registers, which have no
# logic between them, are therefore placed and fixed here, at waypoints along their strip: the centres of
# each channel's MAC, register and stream pin spans, and the entry of the east strip. All other cells
# are left to the placer.
proc pin_centre {master patterns} {
    global dbu
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$mterm getName]]} {
                set box [[lindex [$mterm getMPins] 0] getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    expr {$sum / $count / $dbu}
}
set pin_offsets [dict create \
    mac [pin_centre $channel_master {mac_*}] \
    register [pin_centre $channel_master {cfg_* ctrl_word* status_word* rst_n}] \
    stream [pin_centre $channel_master {plain_* verdict_*}]]
set waypoints {}
foreach {west east} $column_x column {0 1 2} {
    dict for {kind offset} $pin_offsets {
        dict set waypoints $kind$column [expr {$west + $offset}]
    }
}
set east_x [expr {[lindex $column_x end] + $halo}]
dict set waypoints entry [expr {$east_x + 12.0}]
proc nearest_waypoint {x} {
    global waypoints
    set best ""
    dict for {name position} $waypoints {
        if {$best eq "" || abs($position - $x) < abs([dict get $waypoints $best] - $x)} {
            set best $name
        }
    }
    return $best
}

set members [dict create]
proc assign {place insts} {
    global members
    foreach inst [lsort -integer -index 0 $insts] {
        dict lappend members $place [lindex $inst 1]
    }
}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
}
proc pipe_stages {prefix stages} {
    global registers
    set found {}
    dict for {name inst} $registers {
        if {[regexp "^[string map {[ \\[ ] \\] . \\.} $prefix]\\.stage\\\[(\\d+)\\\]" $name -> bit]} {
            lappend found [list $bit $inst]
        }
    }
    if {[llength $found] == 0 || [llength $found] % $stages} {
        error "floorplan: $prefix has [llength $found] registers, not a multiple of $stages stages"
    }
    set width [expr {[llength $found] / $stages}]
    set result [dict create]
    foreach entry $found {
        dict lappend result [expr {[lindex $entry 0] / $width}] $entry
    }
    return $result
}

# Channel c in column k: the MAC stream takes k + 1 stages from the west end to the channel, the plaintext
# and verdict streams 3 - k from the channel to the east strip, and the credits 2 - k back.
foreach channel {0 1 2 3 4 5} {
    set column [expr {$channel % 3}]
    set row [expr {$channel < 3 ? "north" : "south"}]
    set lane "g_lane\[$channel\]"
    set mac_end [dict get $waypoints mac$column]
    set stream_end [dict get $waypoints stream$column]
    set west_end [dict get $waypoints mac0]
    set entry [dict get $waypoints entry]

    dict for {stage insts} [pipe_stages $lane.u_mac_pipe [expr {$column + 1}]] {
        set x [expr {$column == 0 ? $mac_end : $west_end + ($mac_end - $west_end) * $stage / $column}]
        assign $row:[nearest_waypoint $x] $insts
    }
    set stages [expr {3 - $column}]
    foreach kind {plain verdict} {
        dict for {stage insts} [pipe_stages $lane.u_${kind}_pipe $stages] {
            set x [expr {$stages == 1 ? $stream_end : $stream_end + ($entry - $stream_end) * $stage / ($stages - 1)}]
            assign $row:[nearest_waypoint $x] $insts
        }
    }
    if {$column < 2} {
        set stages [expr {2 - $column}]
        dict for {stage insts} [pipe_stages $lane.g_far.u_credit_pipe $stages] {
            set x [expr {$entry + ($stream_end - $entry) * ($stage + 1) / $stages}]
            assign $row:[nearest_waypoint $x] $insts
        }
    }
}

# The APB target sits above channel 1. The register bus reaches the north slices through one register,
# half-way on each side, and the south strip through two, the first in the row gap. The answers come
# back the same way.
foreach {prefix stages first second} {
    u_bus_north 1 north:register1 {}
    u_rsp_north 1 north:register1 {}
    u_bus_north_west 1 north:half0 {}
    u_bus_north_east 1 north:half1 {}
    u_rsp_north_west 1 north:half0 {}
    u_rsp_north_east 1 north:half1 {}
    u_bus_south 2 gap south:register1
    u_rsp_south 2 gap north:register1
    u_bus_south_west 1 south:half0 {}
    u_bus_south_east 1 south:half1 {}
    u_rsp_south_west 1 south:half0 {}
    u_rsp_south_east 1 south:half1 {}
} {
    dict for {stage insts} [pipe_stages $prefix $stages] {
        set place [expr {$stage == 0 ? $first : $second}]
        if {[regexp {^(\w+):half(\d)$} $place -> row side]} {
            set from [dict get $waypoints register$side]
            set to [dict get $waypoints register[expr {$side + 1}]]
            set place $row:[nearest_waypoint [expr {($from + $to) / 2}]]
        }
        assign $place $insts
    }
}

# The core reset is synchronized above channel 1 and reaches each channel through two registers, the
# first half-way (in the row gap for the south row). The east strip's copy and the port reset's
# synchronizer stand in the middle of the east strip, where the merges are.
set core_x [dict get $waypoints register1]
foreach channel {0 1 2 3 4 5} {
    set column [expr {$channel % 3}]
    set row [expr {$channel < 3 ? "north" : "south"}]
    set half_way [nearest_waypoint [expr {($core_x + [dict get $waypoints register$column]) / 2}]]
    dict for {stage insts} [pipe_stages "g_lane\[$channel\].u_channel_reset" 2] {
        assign [expr {$stage == 0 ? ($row eq "north" ? "north:$half_way" : "gap:$half_way") : "$row:register$column"}] $insts
    }
}
dict for {stage insts} [pipe_stages u_target_reset 2] {
    assign north:register1 $insts
}
dict for {stage insts} [pipe_stages u_east_reset 2] {
    assign [expr {$stage == 0 ? "north:[nearest_waypoint [expr {($core_x + $east_x) / 2}]]" : "east:middle"}] $insts
}
dict for {name inst} $registers {
    if {[regexp {^u_core_reset\.} $name]} {
        assign north:register1 [list [list 0 $inst]]
    } elseif {[regexp {^u_port_reset\.} $name]} {
        assign east:middle [list [list 0 $inst]]
    }
}

# Registers fill the rows of their waypoint from the channel's edge outwards, in bit order, each on the
# first free sites of its row. Taps and end caps are already in place.
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc place_registers {place insts x0 y0 x1 y1 from_top} {
    global block occupied dbu
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu)
                && [$box xMin] <= round($x0 * $dbu) && [$box xMax] >= round($x1 * $dbu)} {
            lappend rows [list [$box yMin] [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
        }
    }
    set rows [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]
    set pending $insts
    foreach row $rows {
        lassign $row y orient origin site
        set x [expr {$origin + $site * int(ceil((round($x0 * $dbu) - $origin) / double($site)))}]
        set limit [expr {round($x1 * $dbu)}]
        set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
        while {[llength $pending]} {
            set inst [lindex $pending 0]
            set width [[$inst getMaster] getWidth]
            foreach span $taken {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x $right
                }
            }
            if {$x + $width > $limit} {
                break
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken [list $x [expr {$x + $width}]]
            dict lappend occupied $y [list $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
            set pending [lrange $pending 1 end]
        }
        if {[llength $pending] == 0} {
            return
        }
    }
    error "floorplan: [llength $pending] registers of $place do not fit their waypoint"
}

set strip_rows [dict create \
    north [list [expr {$north_top + $halo}] [expr {$die_height - $margin}]] \
    south [list $margin [expr {$south_y - $halo}]]]
set fixed 0
dict for {place insts} $members {
    if {[regexp {^gap:?(\w*)$} $place -> waypoint]} {
        set x [dict get $waypoints [expr {$waypoint eq "" ? "register1" : $waypoint}]]
        set y0 [expr {$south_y + $channel_height + $halo}]
        set y1 [expr {$north_y - $halo}]
        set from_top 0
    } elseif {$place eq "east:middle"} {
        set x [expr {($east_x + $die_width - $margin) / 2}]
        set y0 [expr {$die_height / 2 - 5.4}]
        set y1 [expr {$die_height / 2 + 5.4}]
        set from_top 0
    } else {
        lassign [split $place :] row waypoint
        set x [dict get $waypoints $waypoint]
        lassign [dict get $strip_rows $row] y0 y1
        set from_top [expr {$row eq "south"}]
    }
    set x0 [expr {$x - 12.0}]
    set x1 [expr {$x + 12.0}]
    place_registers $place $insts $x0 $y0 $x1 $y1 $from_top
    incr fixed [llength $insts]
    puts [format "PIPELINE %-16s %4d registers at x %.1f to %.1f" $place [llength $insts] $x0 $x1]
}
puts "PIPELINE $fixed registers fixed"

# PINS
# MAC streams enter the west edge beside their strip, the merged stream and completions leave the east
# edge, APB and the clocks come from the north and the test ports from the south. Each channel's scan
# ports lie under its column, where the mirrored south channel has its own scan pins.
set north_span [format "left:%.2f-%.2f" $north_top [expr {$die_height - 1.0}]]
set south_span [format "left:1.00-%.2f" $south_y]
set mac_north {}
set mac_south {}
foreach channel {0 1 2} {
    lappend mac_north {*}[get_ports mac${channel}_*]
    lappend mac_south {*}[get_ports mac[expr {$channel + 3}]_*]
}
set_io_pin_constraint -region $north_span -pin_names $mac_north
set_io_pin_constraint -region $south_span -pin_names $mac_south
set_io_pin_constraint -region right:* -pin_names [get_ports {axis_* cpl_*}]
set apb_west [expr {[lindex $column_x 2] + 0.25 * $channel_width}]
set apb_east [expr {[lindex $column_x 2] + 0.75 * $channel_width}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $apb_west $apb_east] \
    -pin_names [get_ports {clk rst_n pclk presetn apb_*}]

set chains [llength [get_ports {scan_in[*]}]]
set channel_chains [pin_count $channel_master {scan_in*}]
foreach {west east} $column_x column {0 1 2} {
    set ports {}
    foreach channel [list $column [expr {$column + 3}]] {
        for {set chain 0} {$chain < $channel_chains} {incr chain} {
            set index [expr {$channel * $channel_chains + $chain}]
            lappend ports {*}[get_ports "scan_in\[$index\] scan_out\[$index\]"]
        }
    }
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $west $east] -pin_names $ports
}
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_en scan_mode}]
set top_chain_ports {}
for {set index [expr {6 * $channel_chains}]} {$index < $chains} {incr index} {
    lappend top_chain_ports {*}[get_ports "scan_in\[$index\] scan_out\[$index\]"]
}
set_io_pin_constraint -region bottom:* -pin_names $top_chain_ports
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0

# REPORTS
set strip_report [open $results/floorplan_strips.txt w]
puts $strip_report [format "die %.3f %.3f\nchannel %.3f %.3f\ngap %.3f\nstrip %.3f\neast %.3f\nwires %d\ntracks_per_um %.2f" \
    $die_width $die_height $channel_width $channel_height $gap $strip_height $east_width $crossing_wires $usable_tracks]
close $strip_report
report_design_area

write_db $results/floorplan.odb
write_def $results/floorplan.def
