lassign $argv output_dir floorplan_def
if {$output_dir eq ""} {
    error "channel_abstract: no output folder given"
}
file mkdir $output_dir

# PACKAGE SIZES
set package [read [set file [open rtl/common/msrx_pkg.sv]]]
close $file
set sizes [dict create]
foreach {line name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $package] {
    set value [string map [dict map {key size} $sizes {set size}] $value]
    dict set sizes $name [expr $value]
}

# PORT LIST
set source [read [set file [open rtl/channel/msrx_channel.sv]]]
close $file
if {![regexp {module\s+msrx_channel\s.*?\)\s*\(\s*(.*?)\);} $source -> header]} {
    error "channel_abstract: no port list in rtl/channel/msrx_channel.sv"
}
regsub -all {//[^\n]*} $header {} header
set ports {}
foreach {line direction range name} [regexp -all -inline {(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)} $header] {
    set width 1
    if {$range ne ""} {
        regexp {\[(.+):(.+)\]} $range -> msb lsb
        set msb [expr [string map [dict map {key size} $sizes {set size}] $msb]]
        set lsb [expr [string map [dict map {key size} $sizes {set size}] $lsb]]
        set width [expr {$msb - $lsb + 1}]
    }
    lappend ports [list $name $direction $width [expr {$range ne ""}]]
}
if {[llength $ports] < 10} {
    error "channel_abstract: only [llength $ports] ports read from the RTL"
}

# OUTLINE
set width 152.0
set height 141.0
set margin 2.16
if {$floorplan_def ne "" && [file exists $floorplan_def]} {
    set def [open $floorplan_def]
    while {[gets $def line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> x y]} {
            set width [expr {double($x) / $dbu}]
            set height [expr {double($y) / $dbu}]
            break
        }
    }
    close $def
}
puts [format "ABSTRACT msrx_channel %.3f x %.3f um, %d ports" $width $height [llength $ports]]

# PIN SPANS
# As in the channel's floorplan: every pin on the outer (north) edge on M5, spread within the span of its
# group, two tracks apart at least.
set spans {
    {mac_*}                                    0.02 0.30
    {rst_n scan_*}                             0.30 0.36
    {cfg_* ctrl_word status_word}              0.36 0.66
    {plain_* verdict_*}                        0.66 0.98
}
set groups [dict create]
foreach port $ports {
    lassign $port name direction bits
    if {$name eq "clk"} {
        continue
    }
    set found 0
    foreach {patterns from to} $spans {
        foreach pattern $patterns {
            if {!$found && [string match $pattern $name]} {
                set found 1
                for {set bit 0} {$bit < $bits} {incr bit} {
                    dict lappend groups $patterns [list $name $bit]
                }
            }
        }
    }
    if {!$found} {
        error "channel_abstract: port $name fits no pin span"
    }
}

set track_pitch 0.048
set track_offset 0.012
set pin_places {}
foreach {patterns from to} $spans {
    set members [dict get $groups $patterns]
    set first [expr {ceil(($from * $width - $track_offset) / $track_pitch)}]
    set last [expr {floor(($to * $width - $track_offset) / $track_pitch)}]
    set step [expr {($last - $first) / double([llength $members])}]
    if {$step < 2.0} {
        error "channel_abstract: [llength $members] pins do not fit $from to $to of the edge"
    }
    set index 0
    foreach member $members {
        set track [expr {int($first + floor($index * $step))}]
        dict set pin_places $member [expr {$track_offset + $track * $track_pitch}]
        incr index
    }
}
dict set pin_places {clk 0} [expr {$track_offset + $track_pitch * round(($width / 2 - $track_offset) / $track_pitch)}]

# LEF
proc pin_name {name bit wide} {
    expr {$wide ? "$name\[$bit\]" : $name}
}
set lef [open $output_dir/msrx_channel.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO msrx_channel\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN msrx_channel 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach port $ports {
    lassign $port name direction bits wide
    for {set bit 0} {$bit < $bits} {incr bit} {
        set x [dict get $pin_places [list $name $bit]]
        puts $lef "  PIN [pin_name $name $bit $wide]"
        puts $lef "    DIRECTION [string toupper $direction] ;"
        puts $lef "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
        puts $lef "    PORT\n      LAYER M5 ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.012}] [expr {$height - 0.084}] [expr {$x + 0.012}] $height]
        puts $lef "    END\n  END [pin_name $name $bit $wide]"
    }
}

# Supply pins are the M6 straps of the channel's grid: ground first, 5.4 um apart, from 0.513 um above
# the core edge, each 0.288 um wide, power 0.384 um above ground.
set strap_bands {}
for {set y [expr {$margin + 0.513}]} {$y + 0.528 < $height - $margin} {set y [expr {$y + 5.4}]} {
    lappend strap_bands [expr {$y - 0.144}] [expr {$y + 0.528}]
}
foreach {net use shift} {VDD POWER 0.384 VSS GROUND 0.0} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    foreach {low high} $strap_bands {
        set y [expr {$low + 0.144 + $shift}]
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $margin [expr {$y - 0.144}] [expr {$width - $margin}] [expr {$y + 0.144}]]
    }
    puts $lef "    END\n  END $net"
}

# M1 to M4 are taken whole, M5 up to the pins, and M6 between the strap pairs.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M5 ;\n      RECT 0 0 %.3f %.3f ;" $width [expr {$height - 0.168}]]
puts $lef "    LAYER M6 ;"
set free_from 0.0
foreach {low high} $strap_bands {
    puts $lef [format "      RECT 0 %.3f %.3f %.3f ;" $free_from $width [expr {$low - 0.032}]]
    set free_from [expr {$high + 0.032}]
}
puts $lef [format "      RECT 0 %.3f %.3f %.3f ;" $free_from $width $height]
puts $lef "  END\nEND msrx_channel\n\nEND LIBRARY"
close $lef

# LIBERTY
# Timing follows the channel's port budgets: a data input must arrive 280 ps after the clock edge at most,
# so it sees a setup of 709 - 280 - 21 = 408 ps, and a data output leaves 408 ps after the edge. Scan
# ports get no arcs.
set setup 408
set clock_to_output 408
set liberty [open $output_dir/msrx_channel.lib w]
puts $liberty "library (msrx_channel_abstract) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  operating_conditions (slow) {
    process : 1 ;
    temperature : 100 ;
    voltage : 0.63 ;
  }
  default_operating_conditions : slow ;
  voltage_map (VDD, 0.63) ;
  voltage_map (VSS, 0.0) ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;"
foreach port $ports {
    lassign $port name direction bits wide
    if {$wide} {
        puts $liberty "  type (bus_$name) {
    base_type : array ;
    data_type : bit ;
    bit_width : $bits ;
    bit_from : [expr {$bits - 1}] ;
    bit_to : 0 ;
    downto : true ;
  }"
    }
}
puts $liberty [format "  cell (msrx_channel) {\n    area : %.3f ;\n    interface_timing : true ;\n    dont_use : true ;\n    dont_touch : true ;" [expr {$width * $height}]]
puts $liberty "    pg_pin (VDD) {\n      pg_type : primary_power ;\n      voltage_name : VDD ;\n    }"
puts $liberty "    pg_pin (VSS) {\n      pg_type : primary_ground ;\n      voltage_name : VSS ;\n    }"
foreach port $ports {
    lassign $port name direction bits wide
    set body "      direction : $direction ;\n"
    if {$name eq "clk"} {
        append body "      clock : true ;\n      capacitance : 2.0 ;\n"
    } elseif {$direction eq "input"} {
        append body "      capacitance : 0.6 ;\n"
        if {![string match scan_* $name]} {
            foreach {kind value} [list setup_rising $setup hold_rising 0] {
                append body "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $kind ;\n"
                append body "        rise_constraint (scalar) {\n          values (\"$value\") ;\n        }\n"
                append body "        fall_constraint (scalar) {\n          values (\"$value\") ;\n        }\n      }\n"
            }
        }
    } else {
        append body "      max_capacitance : 20.0 ;\n"
        if {![string match scan_* $name]} {
            append body "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;\n"
            foreach table {cell_rise cell_fall} {
                append body "        $table (scalar) {\n          values (\"$clock_to_output\") ;\n        }\n"
            }
            foreach table {rise_transition fall_transition} {
                append body "        $table (scalar) {\n          values (\"20\") ;\n        }\n"
            }
            append body "      }\n"
        }
    }
    if {$wide} {
        puts $liberty "    bus ($name) {\n      bus_type : bus_$name ;\n$body    }"
    } else {
        puts $liberty "    pin ($name) {\n$body    }"
    }
}
puts $liberty "  }\n}"
close $liberty
