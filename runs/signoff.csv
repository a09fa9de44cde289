name,figure,value
linen_cfe,bench_conflict_cmds_per_kcycle,1000
linen_cfe,bench_peak_cmds_per_kcycle,2000
linen_cfe,bench_workload_end_ns,31217
linen_cfe,bench_workload_start_ns,2720
linen_cfe,cell_area_um2,13424.5
linen_cfe,core_area_um2,53581.5
linen_cfe,die_area_um2,54606.8
linen_cfe,excepted_endpoints,2658
linen_cfe,exceptions,10
linen_cfe,hold_slack_ns,0.004498
linen_cfe,max_delays_ns,10.9259
linen_cfe,period_ns,0.9259
linen_cfe,power_mw,142.415
linen_cfe,setup_slack_ns,0.017456
linen_cfe,synth_cells,69228
linen_cfe,timed_endpoints,67918
linen_cfe,wire_length_um,1.08509e+06
linen_cfe_fast,bench_conflict_cmds_per_kcycle,1000
linen_cfe_fast,bench_peak_cmds_per_kcycle,2000
linen_cfe_fast,bench_workload_end_ns,33343
linen_cfe_fast,bench_workload_start_ns,2600
linen_cfe_fast,cell_area_um2,13434.7
linen_cfe_fast,core_area_um2,53581.5
linen_cfe_fast,die_area_um2,54606.8
linen_cfe_fast,eco_touched_cells,332
linen_cfe_fast,excepted_endpoints,2658
linen_cfe_fast,exceptions,10
linen_cfe_fast,hold_slack_ns,0.004243
linen_cfe_fast,max_delays_ns,10.8889
linen_cfe_fast,period_ns,0.8889
linen_cfe_fast,power_mw,146.737
linen_cfe_fast,setup_slack_ns,0.011381
linen_cfe_fast,synth_cells,69228
linen_cfe_fast,timed_endpoints,67918
linen_cfe_fast,wire_length_um,1.08505e+06
linen_cfe_g64,bench_conflict_cmds_per_kcycle,1000
linen_cfe_g64,bench_peak_cmds_per_kcycle,2000
linen_cfe_g64,bench_workload_end_ns,34350
linen_cfe_g64,bench_workload_start_ns,2720
linen_cfe_g64,cell_area_um2,15908.3
linen_cfe_g64,core_area_um2,57318.6
linen_cfe_g64,die_area_um2,58378.9
linen_cfe_g64,excepted_endpoints,2976
linen_cfe_g64,exceptions,10
linen_cfe_g64,hold_slack_ns,0.007593
linen_cfe_g64,max_delays_ns,10.9259
linen_cfe_g64,period_ns,0.9259
linen_cfe_g64,power_mw,144.495
linen_cfe_g64,setup_slack_ns,-0.110413
linen_cfe_g64,synth_cells,80832
linen_cfe_g64,timed_endpoints,76834
linen_cfe_g64,wire_length_um,1.4029e+06
