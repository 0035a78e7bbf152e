if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists ::env(ASAP7_USE_VT)]} {
    set ::env(ASAP7_USE_VT) {LVT RVT SLVT}
}
if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 4
}
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}

# TIMING VIEWS
# Slow corner by default. A stage that needs the fast corner sets corner to FF first.
if {![info exists corner]} {
    set corner SS
}
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            error "no $group $vt $corner library in $platform"
        }
        read_liberty [lindex $found 0]
    }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# Repair may not bring in what synthesis kept out, but it may size the scan flops that replaced its flops.
if {![info exists ::env(DONT_USE_CELLS)]} {
    set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG*}
}
set_dont_use $::env(DONT_USE_CELLS)
