set level $::env(POWER_LEVEL)
set def $::env(POWER_DEF)
set corner $::env(POWER_CORNER)

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {$level eq "msrx_top"} {
    read_lef $::env(CHANNEL_LEF)
    read_liberty $::env(CHANNEL_LIB)
}
read_def $def
read_sdc flow/$level.sdc

# PARASITICS
# The SPEF that openroad extracted from the same DEF. A missing file stops the run.
if {![info exists ::env(POWER_SPEF)] || ![file exists $::env(POWER_SPEF)]} {
    error "power: no extracted SPEF for $def (POWER_SPEF)"
}
read_spef $::env(POWER_SPEF)

# ACTIVITY
# read_saif annotates only names that are pins of the scope, which leaves out every inner net of a flat
# netlist. The tables give each net's toggles a clock cycle and its duty instead, and these go onto the
# net's driver, a cell pin or an input port. The clock port keeps its clock's activity.
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
    }
}
set period [sta::clock_min_period [sta::cmd_mode]]

proc annotate {table} {
    global signal_nets period
    set file [open $table]
    gets $file header
    set found 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name activity duty
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach pin [sta::net_driver_pins $net] {
            if {![sta::is_clock_src $pin]} {
                sta::set_power_pin_activity $pin [expr {$activity / $period}] $duty
            }
        }
        incr found
    }
    close $file
    return [expr {100.0 * $found / $signal_nets}]
}

# WINDOWS
# Standard cells are the total less the macros (memories, and the channels at the top) and pads.
foreach window {load idle} {
    foreach table $::env(POWER_[string toupper $window]) {
        set header [gets [set file [open $table]]]
        close $file
        set scope [lindex $header 1]
        set annotated [annotate $table]
        set power [sta::design_power [sta::cmd_scene]]
        lassign $power internal switching leakage total
        set macro [lindex $power 19]
        set pad [lindex $power 23]
        puts [format "POWER %s %s %s %s %.6f %.6f %.6f %.1f" $level $corner $window $scope \
            [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] $annotated]
    }
}
