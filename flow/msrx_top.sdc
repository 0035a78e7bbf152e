set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "msrx_top.sdc: unknown mode $mode"
}

# CLOCKS
# Times are in ps and loads in fF, the units of the kit's libraries.
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 709
}
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan enable and test mode are static in each mode: off in functional operation, on while the chains shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# MAC STREAMS
set mac [get_ports {mac*}]
set_input_delay {*}$core_outside -max [expr {$mode eq "shift" ? 4000 : 280}] $mac
set_input_delay {*}$core_outside -min 0 $mac

# AXI4-STREAM
set axis_outputs [get_ports {axis_tvalid axis_tdata[*] axis_tkeep[*] axis_tlast axis_tid[*]}]
set axis_budget [expr {$mode eq "shift" ? 4000 : 355}]
set_output_delay {*}$core_outside -max $axis_budget $axis_outputs
set_output_delay {*}$core_outside -min 0 $axis_outputs
set_input_delay {*}$core_outside -max $axis_budget [get_ports axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports axis_tready]

# COMPLETIONS
set cpl_outputs [get_ports {cpl_valid cpl_channel[*] cpl_assoc[*] cpl_status[*] cpl_length[*]}]
set cpl_budget [expr {$mode eq "shift" ? 4000 : 320}]
set_output_delay {*}$core_outside -max $cpl_budget $cpl_outputs
set_output_delay {*}$core_outside -min 0 $cpl_outputs
set_input_delay {*}$core_outside -max $cpl_budget [get_ports cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# The last chain holds the APB bridge's pclk flops, so its two ports are timed against pclk.
set scan_budget [expr {$mode eq "shift" ? 4000 : 280}]
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $scan_budget $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# In functional mode scan_en is held at 0, so no flop takes its scan input and the value at scan_out
# is not used. Setup of the chain ports is therefore checked in shift mode only; hold stays checked.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# RESETS
# Both resets assert asynchronously and are released through synchronizers, so only a bound applies:
# one period of the clock that each resets. presetn also clears PREADY on its way.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB CROSSING
# The request and acknowledge are levels into two-register synchronizers, and address, data and read
# data are held while they are up. The held words must settle within one period of the receiving clock,
# before the synchronized level can use them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
