set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $results/eqcheck/in

# LIBRARIES
# Slow corner only. Every Vt named in ASAP7_USE_VT may be mixed, and the macro views come last because the
# first file sets the units.
set library_dir $platform/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth: expected one $group $vt SS library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro_lib $::env(ADDITIONAL_LIBS) {
    read_liberty $macro_lib
}

# Flops without a scan twin, latches and the narrow x1p/xp cells stay out. Scan flops come in at layout.
# Of the clock gates only the one for register groups may be used.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]
set gate_cell $::env(CLOCK_GATE_CELL)
if {$gate_cell ne ""} {
    unset_dont_use $gate_cell
}

# DESIGN
read_rtl -top $design {*}$::env(VERILOG_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_tie_cells -per_port
set_keep_registers
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# CLOCK GATING
# Every enable of at least CLOCK_GATE_MIN_BITS register bits gets a gate in place of a hold multiplexer
# on each bit. The gates come with their test pin tied low, which the scan swap moves onto scan_mode.
if {$gate_cell ne ""} {
    set_clock_gating -cells $gate_cell -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# Port budgets count from the registers' mean clock arrival, so the ports are timed against an ideal
# clock. The tree still counts behind clock gates.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/eqcheck/in/stages
write_hints $results/eqcheck/in/hints
file delete -force $results/eqcheck/in/stages

# REPORTS
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_register_record $results/synth_registers.tsv

set counts [dict create]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        continue
    }
    dict incr counts $flavour
    incr total
}
set report [open $results/synth_vt.txt w]
puts $report [format "%-6s %8s %7s" vt cells share]
foreach flavour {SL L R} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $report [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report

write_netlist $results/synth.v

# EQUIVALENCE INPUTS
# The checker takes its inputs from a folder below the one it runs in.
write_reference -findings $results/eqcheck/in/ref.findings $results/eqcheck/in/ref.v
file copy -force $results/synth.v $results/eqcheck/in/synth.v
