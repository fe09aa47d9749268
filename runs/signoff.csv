name,figure,value
maluku_l1d,bench_hit_latency,4
maluku_l1d,bench_lost_cycles,0
maluku_l1d,bench_report_checks,0
maluku_l1d,bench_report_checks_near_squash,0
maluku_l1d,cell_area_um2,8062.97
maluku_l1d,core_area_um2,39504.6
maluku_l1d,die_area_um2,40371.4
maluku_l1d,excepted_endpoints,216
maluku_l1d,exceptions,10
maluku_l1d,hold_slack_ns,0.015882
maluku_l1d,max_delays_ns,1
maluku_l1d,period_ns,1
maluku_l1d,power_mw,78.3416
maluku_l1d,setup_slack_ns,0.064125
maluku_l1d,synth_cells,45756
maluku_l1d,timed_endpoints,40726
maluku_l1d,wire_length_um,731719
maluku_l1d_1100,bench_hit_latency,4
maluku_l1d_1100,bench_lost_cycles,0
maluku_l1d_1100,bench_report_checks,0
maluku_l1d_1100,bench_report_checks_near_squash,0
maluku_l1d_1100,cell_area_um2,8281.05
maluku_l1d_1100,core_area_um2,39504.6
maluku_l1d_1100,die_area_um2,40371.4
maluku_l1d_1100,excepted_endpoints,216
maluku_l1d_1100,exceptions,10
maluku_l1d_1100,hold_slack_ns,0.016237
maluku_l1d_1100,max_delays_ns,0.909
maluku_l1d_1100,period_ns,0.909
maluku_l1d_1100,power_mw,86.4945
maluku_l1d_1100,setup_slack_ns,0.015955
maluku_l1d_1100,synth_cells,45458
maluku_l1d_1100,timed_endpoints,40722
maluku_l1d_1100,wire_length_um,720243
maluku_l1d_eco1,bench_hit_latency,4
maluku_l1d_eco1,bench_lost_cycles,0
maluku_l1d_eco1,bench_report_checks,0
maluku_l1d_eco1,bench_report_checks_near_squash,0
maluku_l1d_eco1,cell_area_um2,8000.94
maluku_l1d_eco1,core_area_um2,39504.6
maluku_l1d_eco1,die_area_um2,40371.4
maluku_l1d_eco1,excepted_endpoints,216
maluku_l1d_eco1,exceptions,10
maluku_l1d_eco1,hold_slack_ns,0.016479
maluku_l1d_eco1,max_delays_ns,1
maluku_l1d_eco1,period_ns,1
maluku_l1d_eco1,power_mw,77.7838
maluku_l1d_eco1,setup_slack_ns,0.082201
maluku_l1d_eco1,synth_cells,45765
maluku_l1d_eco1,timed_endpoints,40382
maluku_l1d_eco1,wire_length_um,720094
maluku_l1d_tall,bench_hit_latency,4
maluku_l1d_tall,bench_lost_cycles,0
maluku_l1d_tall,bench_report_checks,0
maluku_l1d_tall,bench_report_checks_near_squash,0
maluku_l1d_tall,cell_area_um2,8212.33
maluku_l1d_tall,core_area_um2,39485
maluku_l1d_tall,die_area_um2,40351.6
maluku_l1d_tall,excepted_endpoints,216
maluku_l1d_tall,exceptions,10
maluku_l1d_tall,hold_slack_ns,0.015745
maluku_l1d_tall,max_delays_ns,1
maluku_l1d_tall,period_ns,1
maluku_l1d_tall,power_mw,78.7166
maluku_l1d_tall,setup_slack_ns,0.089208
maluku_l1d_tall,synth_cells,45756
maluku_l1d_tall,timed_endpoints,40726
maluku_l1d_tall,wire_length_um,809077
