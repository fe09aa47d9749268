# core_period, fabric_period, core_func_period and the case analysis come from the mode file that sources this one
set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set west_inputs [get_ports -filter {direction == input} {lsu_* version_*}]
set west_outputs [get_ports -filter {direction == output} {lsu_* version_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_load 4 $west_outputs

set east_inputs [get_ports -filter {direction == input} l2_*]
set east_outputs [get_ports -filter {direction == output} l2_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $east_inputs
set_load 8 $east_outputs

set south_inputs [get_ports -filter {direction == input} ahb_*]
set south_outputs [get_ports -filter {direction == output} ahb_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_load 10 $south_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n}]
set_load 10 [get_ports scan_out*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# west edge, load-store unit and version commands
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east edge, L2 channels
set_input_delay {*}$outside -max 550 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 550 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south edge, AHB-Lite
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 1100 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 1100 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# asynchronous resets
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
# each raw reset reaches only the asynchronous pins of its reset synchronizers and has no clock at the port,
# so its assertion is bounded like a crossing rather than cut
set_max_delay -ignore_clock_latency $core_func_period -from $reset_inputs
# removal after an unclocked reset edge is the synchronizers' job, not a timing check
set_false_path -hold -from $reset_inputs

# clock domain crossings
# the clocks are asynchronous and every crossing ends on a two-flop synchronizer or a synchronized FIFO pointer;
# one core period bounds the skew between the bits of a pointer or a held word
set_max_delay -ignore_clock_latency $core_func_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the configuration request and acknowledge return the same way, under the same bound
set_max_delay -ignore_clock_latency $core_func_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# hold has no meaning between asynchronous clocks, the synchronizers take the metastability
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# likewise from the fabric clock to the core clock
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
