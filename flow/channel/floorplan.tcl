source flow/common/libraries.tcl
set results build/msrx_channel
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}

read_verilog $results/synth.v
link_design msrx_channel
read_sdc flow/msrx_channel.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MEMORIES
set key_ram {}
set sa_ram {}
set pn_ram {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x256" && [string match *key* $name]} {
        set key_ram $inst
    } elseif {$master eq "fakeram7_64x256" && [string match *sa* $name]} {
        set sa_ram $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        set pn_ram $inst
    }
}
foreach {role inst} [list key $key_ram sa $sa_ram pn $pn_ram] {
    if {$inst eq ""} {
        error "floorplan: the $role memory is missing from the netlist"
    }
}

# OUTLINE
# The outline holds the synthesized cells grown by scan and by layout at 58% of the core. Scan growth is
# counted flop by flop, and the rest of the growth is a share. The aspect of 152 to 141 lets three
# columns and two rows of channels, with their strips, make the top's 1.6:1 outline.
set utilization 0.58
set layout_growth 0.10
set aspect [expr {152.0 / 141.0}]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
set grown_area [expr {($cell_area + $scan_growth) * (1.0 + $layout_growth)}]
set core_area [expr {($grown_area + $macro_area) / $utilization}]

# The core width is a whole number of 0.432 um steps (sites, M3 and M5 tracks) and the height an even
# number of rows, so mirrored copies keep their rails. The margin is a multiple of both rows and M4 tracks.
set margin 2.16
set core_width [expr {0.432 * ceil(sqrt($core_area * $aspect) / 0.432)}]
set core_height [expr {0.54 * ceil($core_area / $core_width / 0.54)}]
puts [format "OUTLINE cells %.1f scan %+.1f grown %.1f macros %.1f core for 58%%: %.2f x %.2f" \
    $cell_area $scan_growth $grown_area $macro_area $core_width $core_height]

# The outline was frozen with the RTL at the core that the sum above gave then, so that a later change
# keeps the pins, the top's floorplan and the placed copies. It stops here if the cells outgrow it.
set frozen_width 190.512
set frozen_height 176.58
if {$core_width * $core_height > 1.02 * $frozen_width * $frozen_height} {
    error [format "floorplan: the cells need a core of %.2f x %.2f um, over the frozen %.3f x %.2f um" \
        $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "OUTLINE frozen core %.3f x %.2f die %.3f x %.2f" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# MEMORY PLACEMENT
# The memories stand on the inner (south) edge, pins toward the logic: the key memory in the south-west
# corner and the SA memory in the south-east corner. The PN table sits on the SA memory, beside the GHASH
# unit and the ICV compare, whose verdict writes the PN back in the cycle after the last GHASH result.
# Origins are on 2.16 um steps, so the memory pins fall on M4 tracks.
proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}
set halo 1.08
set key_width [expr {[[$key_ram getMaster] getWidth] / double($dbu)}]
set key_height [expr {[[$key_ram getMaster] getHeight] / double($dbu)}]
set sa_width [expr {[[$sa_ram getMaster] getWidth] / double($dbu)}]
set sa_height [expr {[[$sa_ram getMaster] getHeight] / double($dbu)}]
set pn_width [expr {[[$pn_ram getMaster] getWidth] / double($dbu)}]
set pn_height [expr {[[$pn_ram getMaster] getHeight] / double($dbu)}]

set key_x $margin
set key_y $margin
set sa_x [expr {0.054 * floor(($margin + $core_width - $sa_width) / 0.054)}]
set sa_y $margin
set pn_x [expr {0.054 * floor(($margin + $core_width - $pn_width) / 0.054)}]
set pn_y [snap_up [expr {$sa_y + $sa_height + 2 * $halo}] 2.16]
place_macro -macro_name [$key_ram getName] -location [list $key_x $key_y] -orientation MY -exact
place_macro -macro_name [$sa_ram getName] -location [list $sa_x $sa_y] -orientation R0 -exact
place_macro -macro_name [$pn_ram getName] -location [list $pn_x $pn_y] -orientation R0 -exact
foreach inst [list $key_ram $pn_ram $sa_ram] {
    $inst setPlacementStatus FIRM
}

# Every memory input needs about five hold buffers at the pin edge. A band beyond the row halo and the
# end caps is kept clear by a soft blockage until hold repair, which removes it: 2.16 um along 46.8 um
# holds the 96 um2 of buffers that the 264 inputs of a 64x256 memory take. Soft, because tap cells may
# fall inside.
set band 2.16
set band_gap [expr {$halo + 0.216}]
set key_edge [expr {$key_x + $key_width + $band_gap}]
create_blockage -soft -region [list $key_edge $key_y [expr {$key_edge + $band}] [expr {$key_y + $key_height}]]
set sa_edge [expr {$sa_x - $band_gap}]
create_blockage -soft -region [list [expr {$sa_edge - $band}] $sa_y $sa_edge [expr {$sa_y + $sa_height}]]
set pn_edge [expr {$pn_x - $band_gap}]
create_blockage -soft -region [list [expr {$pn_edge - $band}] $pn_y $pn_edge [expr {$pn_y + $pn_height}]]

# PINS
# Every pin is on the outer (north) edge: the MAC stream at the west end, where the top's feed strip
# brings it in, and the plaintext and verdict streams at the east end, toward the merge strip. The
# register slice sits beside the middle of the channel, and the clock enters at the middle.
proc edge_span {from to} {
    global die_width
    format "top:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}
place_pin -pin_name clk -layer M5 -location [list [snap_up [expr {$die_width / 2}] 0.048] $die_height] -force_to_die_boundary
set_io_pin_constraint -region [edge_span 0.02 0.30] \
    -pin_names [get_ports {mac_valid mac_sof mac_eof mac_data[*] mac_bytes[*] mac_err}]
set_io_pin_constraint -region [edge_span 0.30 0.36] -pin_names [get_ports {rst_n scan_*}]
set_io_pin_constraint -region [edge_span 0.36 0.66] \
    -pin_names [get_ports {cfg_* ctrl_word[*] status_word[*]}]
set_io_pin_constraint -region [edge_span 0.66 0.98] -pin_names [get_ports {plain_* verdict_*}]
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*

# SCAN AND TAPS
source flow/common/scan_swap.tcl
source flow/common/taps.tcl

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
