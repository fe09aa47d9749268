# the core clock's functional period comes from the configuration, through sign-off's mode variables or make
if {![info exists ::env(CORE_FUNC_PERIOD_PS)]} {
    error "CORE_FUNC_PERIOD_PS is not set: the sign-off configuration gives the core clock's functional period"
}
set core_func_period $::env(CORE_FUNC_PERIOD_PS)
set core_period 10000
set fabric_period 10000

# shift mode: every scan flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers are held inactive, so the chains shift through every register
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] maluku_l1d.common.sdc]

# test ports, chains 0 to 7 on the core clock and chain 8 on the fabric clock
set outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 3000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 3000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]
