name,figure,value
gain_optimizer,bench_fit_cycles,11357
gain_optimizer,bench_latency_cycles,10
gain_optimizer,bench_samples_per_cycle,2
gain_optimizer,cell_area_um2,1.64433e+06
gain_optimizer,core_area_um2,3.61525e+06
gain_optimizer,die_area_um2,3.74482e+06
gain_optimizer,excepted_endpoints,6
gain_optimizer,exceptions,9
gain_optimizer,hold_slack_ns,0.07972
gain_optimizer,max_delays_ns,7.27
gain_optimizer,multicycles,3
gain_optimizer,period_ns,7.27
gain_optimizer,power_mw,45.7233
gain_optimizer,setup_slack_ns,0.211578
gain_optimizer,synth_cells,75298
gain_optimizer,timed_endpoints,54452
gain_optimizer,wire_length_um,6.39969e+06
gain_optimizer-eco,bench_fit_cycles,11357
gain_optimizer-eco,bench_latency_cycles,10
gain_optimizer-eco,bench_samples_per_cycle,2
gain_optimizer-eco,cell_area_um2,1.64597e+06
gain_optimizer-eco,core_area_um2,3.61525e+06
gain_optimizer-eco,die_area_um2,3.74482e+06
gain_optimizer-eco,excepted_endpoints,6
gain_optimizer-eco,exceptions,9
gain_optimizer-eco,hold_slack_ns,0.08053
gain_optimizer-eco,max_delays_ns,7.27
gain_optimizer-eco,multicycles,3
gain_optimizer-eco,period_ns,7.27
gain_optimizer-eco,power_mw,46.3503
gain_optimizer-eco,setup_slack_ns,0.129377
gain_optimizer-eco,synth_cells,75298
gain_optimizer-eco,timed_endpoints,54452
gain_optimizer-eco,wire_length_um,6.39434e+06
gain_optimizer-metal,bench_fit_cycles,11357
gain_optimizer-metal,bench_latency_cycles,10
gain_optimizer-metal,bench_samples_per_cycle,2
gain_optimizer-metal,cell_area_um2,1.63886e+06
gain_optimizer-metal,core_area_um2,3.61525e+06
gain_optimizer-metal,die_area_um2,3.74482e+06
gain_optimizer-metal,excepted_endpoints,6
gain_optimizer-metal,exceptions,9
gain_optimizer-metal,hold_slack_ns,0.08218
gain_optimizer-metal,max_delays_ns,7.27
gain_optimizer-metal,multicycles,3
gain_optimizer-metal,period_ns,7.27
gain_optimizer-metal,power_mw,45.9828
gain_optimizer-metal,setup_slack_ns,0.246699
gain_optimizer-metal,synth_cells,75091
gain_optimizer-metal,timed_endpoints,54127
gain_optimizer-metal,wire_length_um,6.40205e+06
