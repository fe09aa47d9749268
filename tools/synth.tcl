set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first since the first library sets the units
foreach vt $::env(SYNTH_VT) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# memory macros, typical view only
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# wires of the routing layers
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
flow_source $platform_dir/setRC.tcl

# scan flops and clock gates come from the netlist and the scan step, never from mapping;
# flops without a scan twin are barred so that every register maps to DFFHQN, which swaps to SDFH
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers pair by name and polarity with the RTL for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A constraint that fails here is only a warning (SDC-002), so the core clock is checked against the
# configuration's period, which the constraints read from the environment.
if {![info exists ::env(CORE_FUNC_PERIOD_PS)] || $::env(CORE_FUNC_PERIOD_PS) eq ""} {
    error "synthesis: CORE_FUNC_PERIOD_PS is not set"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set core_clocks [get_clocks -quiet core_clk]
if {[llength $core_clocks] != 1} {
    error "synthesis: $::env(SYNTH_SDC) makes no core_clk"
}
set synth_core_period [get_property $core_clocks period]
if {$synth_core_period != $::env(CORE_FUNC_PERIOD_PS)} {
    error "synthesis: core_clk has a period of $synth_core_period ps, the configuration $::env(CORE_FUNC_PERIOD_PS) ps"
}
puts "synthesis: core_clk period $synth_core_period ps, as CORE_FUNC_PERIOD_PS gives"

# instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.synth.v
write_register_record $out_dir/$top.registers.tsv

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/timing.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# threshold voltage share
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set flavour other
    regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour
    dict incr counts $flavour
}
set total [expr {max(1, [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other])}]
set report [open $out_dir/vt_share.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
