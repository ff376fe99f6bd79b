name,figure,value
lensel_ldp,bench_cycles,31954
lensel_ldp,bench_half_rate_from_ns,8908
lensel_ldp,bench_half_rate_to_ns,255316
lensel_ldp,bench_idle_from_ns,8908
lensel_ldp,bench_idle_to_ns,104908
lensel_ldp,bench_samples_per_kcycle,1000
lensel_ldp,bench_workload_from_ns,8908
lensel_ldp,bench_workload_to_ns,255316
lensel_ldp,cell_area_um2,1.60571e+06
lensel_ldp,core_area_um2,5.54431e+06
lensel_ldp,die_area_um2,5.83313e+06
lensel_ldp,die_aspect,1.10074
lensel_ldp,energy_per_cycle_pj,762.884
lensel_ldp,excepted_endpoints,23526
lensel_ldp,exceptions,11
lensel_ldp,hold_slack_ns,0.064565
lensel_ldp,max_delays_ns,8
lensel_ldp,period_ns,8
lensel_ldp,power_mw,95.3604
lensel_ldp,setup_slack_ns,0.379816
lensel_ldp,synth_cells,76565
lensel_ldp,timed_endpoints,73578
lensel_ldp,wire_length_um,6.64568e+06
lensel_ldp_portrait,bench_cycles,31954
lensel_ldp_portrait,bench_half_rate_from_ns,8908
lensel_ldp_portrait,bench_half_rate_to_ns,255316
lensel_ldp_portrait,bench_idle_from_ns,8908
lensel_ldp_portrait,bench_idle_to_ns,104908
lensel_ldp_portrait,bench_samples_per_kcycle,1000
lensel_ldp_portrait,bench_workload_from_ns,8908
lensel_ldp_portrait,bench_workload_to_ns,255316
lensel_ldp_portrait,cell_area_um2,1.59512e+06
lensel_ldp_portrait,core_area_um2,5.7895e+06
lensel_ldp_portrait,die_area_um2,6.08495e+06
lensel_ldp_portrait,die_aspect,1.15059
lensel_ldp_portrait,energy_per_cycle_pj,746.541
lensel_ldp_portrait,excepted_endpoints,23586
lensel_ldp_portrait,exceptions,11
lensel_ldp_portrait,hold_slack_ns,0.068376
lensel_ldp_portrait,max_delays_ns,8
lensel_ldp_portrait,period_ns,8
lensel_ldp_portrait,power_mw,93.3177
lensel_ldp_portrait,setup_slack_ns,0.351
lensel_ldp_portrait,synth_cells,76565
lensel_ldp_portrait,timed_endpoints,73623
lensel_ldp_portrait,wire_length_um,6.17496e+06
lensel_ldp_rev2,bench_cycles,31944
lensel_ldp_rev2,bench_half_rate_from_ns,9988
lensel_ldp_rev2,bench_half_rate_to_ns,287469
lensel_ldp_rev2,bench_idle_from_ns,9988
lensel_ldp_rev2,bench_idle_to_ns,118108
lensel_ldp_rev2,bench_samples_per_kcycle,1000
lensel_ldp_rev2,bench_workload_from_ns,9988
lensel_ldp_rev2,bench_workload_to_ns,287469
lensel_ldp_rev2,cell_area_um2,1.45885e+06
lensel_ldp_rev2,core_area_um2,5.54431e+06
lensel_ldp_rev2,die_area_um2,5.83313e+06
lensel_ldp_rev2,die_aspect,1.10074
lensel_ldp_rev2,excepted_endpoints,22880
lensel_ldp_rev2,exceptions,30
lensel_ldp_rev2,hold_slack_ns,0.054455
lensel_ldp_rev2,max_delays_ns,9
lensel_ldp_rev2,period_ns,9.009
lensel_ldp_rev2,power_mw,81.9704
lensel_ldp_rev2,setup_slack_ns,0.331324
lensel_ldp_rev2,synth_cells,63400
lensel_ldp_rev2,timed_endpoints,71339
lensel_ldp_rev2,wire_length_um,6.54528e+06
