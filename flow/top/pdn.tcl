source flow/common/libraries.tcl
source flow/top/views.tcl
set results build/msrx_top
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
}
read_db $results/floorplan.odb
read_sdc flow/msrx_top.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which the drop analysis needs. These are the values of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M7 straps that also land on the channels' M6 supply pins, and a mesh of M8 and M9
# that carries the bump current. The M9 straps are the top's supply pins. M7 takes the 5.4 um pitch of
# the channels' M6 pins, which also keeps each rail short between two via stacks: at 10.8 um the rails of
# the densest clusters dropped over 2%. Via cut pitches on V6 and V8 are widened to the spacing that the
# kit's rule deck wants, which the default arrays break.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CHANNEL GRID
define_pdn_grid -name channels -macro -cells msrx_channel
add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $results/pdn_failed_vias.txt

# BUMP FEED
# Bumps of each rail stand on a 50 um square grid, and the VDD and VSS grids are offset by half a pitch in
# both directions. The array is centred on the die. A bump feeds every M9 strap of its net under its
# 16 um pad, at three points along each strap.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - $pad) / ($bump_pitch / 2)))}]
set rows [expr {int(floor(($die_height - $pad) / ($bump_pitch / 2)))}]
set x0 [expr {($die_width - $columns * $bump_pitch / 2) / 2}]
set y0 [expr {($die_height - $rows * $bump_pitch / 2) / 2}]

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
}

set sources [open $results/power_sources.toml w]
set bump_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
    set points {}
    set vsrc [open $results/bumps_$net_name.vsrc w]
    for {set column 0} {$column <= $columns} {incr column} {
        for {set row 0} {$row <= $rows} {incr row} {
            if {($column + $row) % 2 != ($net_name eq "VDD" ? 0 : 1)} {
                continue
            }
            set x [expr {$x0 + $column * $bump_pitch / 2}]
            set y [expr {$y0 + $row * $bump_pitch / 2}]
            set fed 0
            foreach strap_x [lsort -real -unique [dict get $straps $net_name]] {
                if {abs($strap_x - $x) <= $pad / 2 - 0.8} {
                    foreach offset {-6.0 0.0 6.0} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
                    }
                    incr fed
                }
            }
            if {$fed == 0} {
                error "pdn: the $net_name bump at ($x, $y) has no M9 strap of its net under its pad"
            }
            puts $vsrc [format "%.3f,%.3f,%.1f,%.1f" $x $y $pad [expr {$net_name eq "VDD" ? 0.7 : 0.0}]]
            dict incr bump_count $net_name
        }
    }
    close $vsrc
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "BUMPS $net_name [dict get $bump_count $net_name] bumps, [llength $points] feed points"
}
close $sources

write_db $results/pdn.odb
write_def $results/pdn.def
