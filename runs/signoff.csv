name,figure,value
schorl_ofe,bench_job_end_ns,67314
schorl_ofe,bench_job_start_ns,1338
schorl_ofe,bench_tile_cycles,2374
schorl_ofe,cell_area_um2,11856.9
schorl_ofe,core_area_um2,40929.6
schorl_ofe,die_area_um2,42732.2
schorl_ofe,excepted_endpoints,5140
schorl_ofe,exceptions,9
schorl_ofe,hold_slack_ns,0.008853
schorl_ofe,max_delays_ns,12.526
schorl_ofe,period_ns,0.842
schorl_ofe,power_mw,91.5949
schorl_ofe,setup_slack_ns,0.025085
schorl_ofe,synth_cells,69584
schorl_ofe,timed_endpoints,61504
schorl_ofe,wire_length_um,540729
