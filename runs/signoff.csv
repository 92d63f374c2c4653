name,figure,value
schorl_ofe,bench_job_end_ns,123481
schorl_ofe,bench_job_start_ns,1338
schorl_ofe,bench_job_tile_cycles,2232
schorl_ofe,bench_tile_cycles,2050
schorl_ofe,cell_area_um2,12041.2
schorl_ofe,core_area_um2,40938.2
schorl_ofe,die_area_um2,42851.6
schorl_ofe,excepted_endpoints,4300
schorl_ofe,exceptions,9
schorl_ofe,hold_slack_ns,0.01288
schorl_ofe,max_delays_ns,12.526
schorl_ofe,period_ns,0.842
schorl_ofe,power_mw,69.2977
schorl_ofe,setup_slack_ns,0.028985
schorl_ofe,synth_cells,66258
schorl_ofe,timed_endpoints,60250
schorl_ofe,wire_length_um,536052
schorl_ofe-eco,bench_job_end_ns,123757
schorl_ofe-eco,bench_job_start_ns,1622
schorl_ofe-eco,bench_job_tile_cycles,2232
schorl_ofe-eco,bench_tile_cycles,2050
schorl_ofe-eco,cell_area_um2,12041.2
schorl_ofe-eco,core_area_um2,40938.2
schorl_ofe-eco,die_area_um2,42851.6
schorl_ofe-eco,excepted_endpoints,4300
schorl_ofe-eco,exceptions,9
schorl_ofe-eco,hold_slack_ns,0.01288
schorl_ofe-eco,max_delays_ns,12.526
schorl_ofe-eco,period_ns,0.842
schorl_ofe-eco,power_mw,69.2283
schorl_ofe-eco,setup_slack_ns,0.028985
schorl_ofe-eco,synth_cells,66080
schorl_ofe-eco,timed_endpoints,60250
schorl_ofe-eco,wire_length_um,536480
schorl_ofe-r14,bench_job_end_ns,123757
schorl_ofe-r14,bench_job_start_ns,1622
schorl_ofe-r14,bench_job_tile_cycles,2232
schorl_ofe-r14,bench_tile_cycles,2050
schorl_ofe-r14,cell_area_um2,12073.5
schorl_ofe-r14,core_area_um2,40938.2
schorl_ofe-r14,die_area_um2,42851.6
schorl_ofe-r14,excepted_endpoints,4320
schorl_ofe-r14,exceptions,9
schorl_ofe-r14,hold_slack_ns,0.012441
schorl_ofe-r14,max_delays_ns,12.526
schorl_ofe-r14,period_ns,0.842
schorl_ofe-r14,power_mw,68.6871
schorl_ofe-r14,setup_slack_ns,0.019989
schorl_ofe-r14,synth_cells,66504
schorl_ofe-r14,timed_endpoints,60255
schorl_ofe-r14,wire_length_um,528888
schorl_ofe_compact,bench_job_end_ns,123757
schorl_ofe_compact,bench_job_start_ns,1622
schorl_ofe_compact,bench_job_tile_cycles,2232
schorl_ofe_compact,bench_tile_cycles,2050
schorl_ofe_compact,cell_area_um2,12087.2
schorl_ofe_compact,core_area_um2,33787.4
schorl_ofe_compact,die_area_um2,35527.8
schorl_ofe_compact,excepted_endpoints,4318
schorl_ofe_compact,exceptions,9
schorl_ofe_compact,hold_slack_ns,0.012124
schorl_ofe_compact,max_delays_ns,12.526
schorl_ofe_compact,period_ns,0.842
schorl_ofe_compact,power_mw,69.775
schorl_ofe_compact,setup_slack_ns,0.033962
schorl_ofe_compact,synth_cells,66080
schorl_ofe_compact,timed_endpoints,60247
schorl_ofe_compact,wire_length_um,537719
schorl_ofe_compact-r14,bench_job_end_ns,123757
schorl_ofe_compact-r14,bench_job_start_ns,1622
schorl_ofe_compact-r14,bench_job_tile_cycles,2232
schorl_ofe_compact-r14,bench_tile_cycles,2050
schorl_ofe_compact-r14,cell_area_um2,12084.7
schorl_ofe_compact-r14,core_area_um2,33787.4
schorl_ofe_compact-r14,die_area_um2,35527.8
schorl_ofe_compact-r14,excepted_endpoints,4320
schorl_ofe_compact-r14,exceptions,9
schorl_ofe_compact-r14,hold_slack_ns,0.012278
schorl_ofe_compact-r14,max_delays_ns,12.526
schorl_ofe_compact-r14,period_ns,0.842
schorl_ofe_compact-r14,power_mw,69.1218
schorl_ofe_compact-r14,setup_slack_ns,0.023002
schorl_ofe_compact-r14,synth_cells,66504
schorl_ofe_compact-r14,timed_endpoints,60255
schorl_ofe_compact-r14,wire_length_um,542365
