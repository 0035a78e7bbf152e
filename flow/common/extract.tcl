# Run by openroad, not by the layout tool: see the extraction note in flow/top/route.tcl. EXTRACT_LEFS names
# the macros' views.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {LVT RVT SLVT}
if {[info exists ::env(ASAP7_USE_VT)]} {
    set vts $::env(ASAP7_USE_VT)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. Each takes the value that the platform's RC
# settings give it for estimates, there in kilohm.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
    }
}
close $settings

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
