name,figure,value
whitebeam,bench_cycles,18001
whitebeam,bench_cycles_per_set,4
whitebeam,bench_virus_end_ns,152444
whitebeam,bench_virus_start_ns,111573
whitebeam,cell_area_um2,718455
whitebeam,core_area_um2,4.00904e+06
whitebeam,die_area_um2,7.46929e+06
whitebeam,excepted_endpoints,24260
whitebeam,exceptions,33
whitebeam,hold_slack_ns,0.110287
whitebeam,max_delays_ns,48.695
whitebeam,period_ns,8.695
whitebeam,power_mw,110.514
whitebeam,setup_slack_ns,0.361376
whitebeam,synth_cells,29935
whitebeam,timed_endpoints,53916
whitebeam,wire_length_um,2.93493e+06
whitebeam-eco,bench_cycles,18001
whitebeam-eco,bench_cycles_per_set,4
whitebeam-eco,bench_virus_end_ns,152444
whitebeam-eco,bench_virus_start_ns,111573
whitebeam-eco,cell_area_um2,699941
whitebeam-eco,core_area_um2,4.00904e+06
whitebeam-eco,die_area_um2,7.46929e+06
whitebeam-eco,excepted_endpoints,24260
whitebeam-eco,exceptions,33
whitebeam-eco,hold_slack_ns,0.110764
whitebeam-eco,max_delays_ns,48.695
whitebeam-eco,period_ns,8.695
whitebeam-eco,power_mw,110.232
whitebeam-eco,setup_slack_ns,0.361057
whitebeam-eco,synth_cells,29935
whitebeam-eco,timed_endpoints,53916
whitebeam-eco,wire_length_um,2.91585e+06
whitebeam-eco2,bench_cycles,18001
whitebeam-eco2,bench_cycles_per_set,4
whitebeam-eco2,bench_virus_end_ns,152444
whitebeam-eco2,bench_virus_start_ns,111573
whitebeam-eco2,cell_area_um2,712773
whitebeam-eco2,core_area_um2,4.00904e+06
whitebeam-eco2,die_area_um2,7.46929e+06
whitebeam-eco2,excepted_endpoints,24300
whitebeam-eco2,exceptions,33
whitebeam-eco2,hold_slack_ns,0.110365
whitebeam-eco2,max_delays_ns,48.695
whitebeam-eco2,period_ns,8.695
whitebeam-eco2,power_mw,110.432
whitebeam-eco2,setup_slack_ns,0.350425
whitebeam-eco2,synth_cells,30126
whitebeam-eco2,timed_endpoints,54005
whitebeam-eco2,wire_length_um,2.96268e+06
whitebeam-eco3,bench_cycles,18001
whitebeam-eco3,bench_cycles_per_set,4
whitebeam-eco3,bench_virus_end_ns,152444
whitebeam-eco3,bench_virus_start_ns,111573
whitebeam-eco3,cell_area_um2,712773
whitebeam-eco3,core_area_um2,4.00904e+06
whitebeam-eco3,die_area_um2,7.46929e+06
whitebeam-eco3,excepted_endpoints,24308
whitebeam-eco3,exceptions,33
whitebeam-eco3,hold_slack_ns,0.110373
whitebeam-eco3,max_delays_ns,48.695
whitebeam-eco3,period_ns,8.695
whitebeam-eco3,power_mw,110.45
whitebeam-eco3,setup_slack_ns,0.350393
whitebeam-eco3,synth_cells,30199
whitebeam-eco3,timed_endpoints,54023
whitebeam-eco3,wire_length_um,2.96502e+06
whitebeam-f115,bench_cycles,18001
whitebeam-f115,bench_cycles_per_set,4
whitebeam-f115,bench_virus_end_ns,152444
whitebeam-f115,bench_virus_start_ns,111573
whitebeam-f115,cell_area_um2,699511
whitebeam-f115,core_area_um2,4.00904e+06
whitebeam-f115,die_area_um2,7.46929e+06
whitebeam-f115,excepted_endpoints,24060
whitebeam-f115,exceptions,33
whitebeam-f115,hold_slack_ns,0.119235
whitebeam-f115,max_delays_ns,48.695
whitebeam-f115,period_ns,8.695
whitebeam-f115,power_mw,109.535
whitebeam-f115,setup_slack_ns,0.629896
whitebeam-f115,synth_cells,27995
whitebeam-f115,timed_endpoints,54129
whitebeam-f115,wire_length_um,2.80217e+06
whitebeam-f130,bench_cycles,24409
whitebeam-f130,bench_cycles_per_set,4
whitebeam-f130,bench_virus_end_ns,147436
whitebeam-f130,bench_virus_start_ns,111252
whitebeam-f130,cell_area_um2,708013
whitebeam-f130,core_area_um2,4.00904e+06
whitebeam-f130,die_area_um2,7.46929e+06
whitebeam-f130,excepted_endpoints,24072
whitebeam-f130,exceptions,33
whitebeam-f130,hold_slack_ns,0.106493
whitebeam-f130,max_delays_ns,47.692
whitebeam-f130,period_ns,7.692
whitebeam-f130,power_mw,124.511
whitebeam-f130,setup_slack_ns,0.414012
whitebeam-f130,synth_cells,28027
whitebeam-f130,timed_endpoints,54137
whitebeam-f130,wire_length_um,3.13185e+06
