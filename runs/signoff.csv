name,figure,value
prach_branch,bench_repetition_cycles,839
prach_branch,bench_steady_end_ns,212060
prach_branch,bench_steady_start_ns,33257
prach_branch,cell_area_um2,373275
prach_branch,core_area_um2,1.27444e+06
prach_branch,die_area_um2,1.3024e+06
prach_branch,excepted_endpoints,1472
prach_branch,exceptions,10
prach_branch,hold_slack_ns,0.049425
prach_branch,max_delays_ns,15
prach_branch,period_ns,7.84
prach_branch,power_mw,46.7434
prach_branch,setup_slack_ns,0.144203
prach_branch,synth_cells,16506
prach_branch,timed_endpoints,32831
prach_branch,wire_length_um,1.36983e+06
prach_top,bench_repetition_cycles,839
prach_top,bench_steady_end_ns,212060
prach_top,bench_steady_start_ns,33257
prach_top,cell_area_um2,685742
prach_top,core_area_um2,7.48696e+06
prach_top,die_area_um2,7.62061e+06
prach_top,excepted_endpoints,8156
prach_top,exceptions,20
prach_top,hold_slack_ns,0.078466
prach_top,max_delays_ns,37.84
prach_top,period_ns,7.84
prach_top,power_mw,230.943
prach_top,setup_slack_ns,0.066981
prach_top,synth_cells,22928
prach_top,timed_endpoints,70993
prach_top,wire_length_um,4.45263e+06
prach_top_eco,bench_repetition_cycles,839
prach_top_eco,bench_steady_end_ns,212060
prach_top_eco,bench_steady_start_ns,33257
prach_top_eco,cell_area_um2,751559
prach_top_eco,core_area_um2,7.48696e+06
prach_top_eco,die_area_um2,7.62061e+06
prach_top_eco,excepted_endpoints,9848
prach_top_eco,exceptions,20
prach_top_eco,hold_slack_ns,0.100138
prach_top_eco,max_delays_ns,37.84
prach_top_eco,period_ns,7.84
prach_top_eco,power_mw,292.048
prach_top_eco,setup_slack_ns,0.093211
prach_top_eco,synth_cells,28928
prach_top_eco,timed_endpoints,69413
prach_top_eco,wire_length_um,4.70853e+06
