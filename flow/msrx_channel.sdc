set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "msrx_channel.sdc: unknown mode $mode"
}

# CLOCK
# Times are in ps and loads in fF, the units of the kit's libraries.
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 709
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The memories have a typical view only, so their arcs get twice the derate of the cells.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT ELECTRICAL
# The timing views of the block are written without driving cells, which would count twice at the top.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# PORT BUDGETS
# The top registers every channel signal beside the channel pins and gets 280 ps of each port path
# (4 ns of the shift clock). Inputs may change as soon as the mean clock edge, because the top's launching
# register can be clocked 30 ps early, and outputs must hold 30 ps past it for the top's capturing one.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set input_max 4000
    set output_max 4000
} else {
    set input_max 280
    set output_max 280
}

# MAC STREAM
set mac [get_ports {mac_valid mac_sof mac_eof mac_data[*] mac_bytes[*] mac_err}]
set_input_delay {*}$outside -max $input_max $mac
set_input_delay {*}$outside -min 0 $mac

# PLAINTEXT AND VERDICT CREDIT STREAMS
set credit_outputs [get_ports {plain_valid plain_sof plain_eof plain_data[*] plain_bytes[*]
                                verdict_valid verdict_assoc[*] verdict_status[*] verdict_length[*]}]
set_output_delay {*}$outside -max $output_max $credit_outputs
set_output_delay {*}$outside -min -30 $credit_outputs
set credit_inputs [get_ports {plain_credit verdict_credit}]
set_input_delay {*}$outside -max $input_max $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs

# REGISTER ACCESS AND CONTROL
set register_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] ctrl_word[*]}]
set_input_delay {*}$outside -max $input_max $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*] status_word[*]}]
set_output_delay {*}$outside -max $output_max $register_outputs
set_output_delay {*}$outside -min -30 $register_outputs

# RESET
# rst_n comes from the last register of the top's reset pipeline, which stands at the pin and drives
# nothing else, so the top's side needs only its clock-to-output and the skew: 150 ps in func.
set reset_max [expr {$mode eq "shift" ? 4000 : 150}]
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]
