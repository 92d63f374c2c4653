name,figure,value
schorl_ofe,bench_job_end_ns,67316
schorl_ofe,bench_job_start_ns,1338
schorl_ofe,bench_tile_cycles,2375
schorl_ofe,cell_area_um2,12170.5
schorl_ofe,core_area_um2,40965.3
schorl_ofe,die_area_um2,42768.8
schorl_ofe,excepted_endpoints,10258
schorl_ofe,exceptions,9
schorl_ofe,hold_slack_ns,0.007228
schorl_ofe,max_delays_ns,12.526
schorl_ofe,period_ns,0.842
schorl_ofe,power_mw,93.537
schorl_ofe,setup_slack_ns,0.06918
schorl_ofe,synth_cells,69029
schorl_ofe,timed_endpoints,61480
schorl_ofe,wire_length_um,540861
