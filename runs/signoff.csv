name,figure,value
gain_optimizer,bench_fit_cycles,11357
gain_optimizer,bench_latency_cycles,10
gain_optimizer,bench_samples_per_cycle,2
gain_optimizer,cell_area_um2,1.59807e+06
gain_optimizer,core_area_um2,3.61525e+06
gain_optimizer,die_area_um2,3.74482e+06
gain_optimizer,excepted_endpoints,4
gain_optimizer,exceptions,7
gain_optimizer,hold_slack_ns,0.053993
gain_optimizer,max_delays_ns,7.27
gain_optimizer,period_ns,7.27
gain_optimizer,power_mw,58.0081
gain_optimizer,setup_slack_ns,0.316166
gain_optimizer,synth_cells,73266
gain_optimizer,timed_endpoints,53061
gain_optimizer,wire_length_um,5.79487e+06
gain_optimizer-eco,bench_fit_cycles,11357
gain_optimizer-eco,bench_latency_cycles,10
gain_optimizer-eco,bench_samples_per_cycle,2
gain_optimizer-eco,cell_area_um2,1.59887e+06
gain_optimizer-eco,core_area_um2,3.61525e+06
gain_optimizer-eco,die_area_um2,3.74482e+06
gain_optimizer-eco,excepted_endpoints,4
gain_optimizer-eco,exceptions,7
gain_optimizer-eco,hold_slack_ns,0.065808
gain_optimizer-eco,max_delays_ns,7.27
gain_optimizer-eco,period_ns,7.27
gain_optimizer-eco,power_mw,58.6961
gain_optimizer-eco,setup_slack_ns,0.085848
gain_optimizer-eco,synth_cells,73266
gain_optimizer-eco,timed_endpoints,53061
gain_optimizer-eco,wire_length_um,5.79558e+06
