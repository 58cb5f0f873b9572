name,figure,value
pamir_clu,bench_busy_cycles,0
pamir_clu,bench_event_hits,600
pamir_clu,bench_peak_from_ns,10370
pamir_clu,bench_peak_to_ns,47770
pamir_clu,bench_photons_per_event,129.41
pamir_clu,bench_port_load_pct,100
pamir_clu,bench_split_pct,24
pamir_clu,cell_area_um2,1.48379e+06
pamir_clu,core_area_um2,4.92587e+06
pamir_clu,die_area_um2,9.1204e+06
pamir_clu,excepted_endpoints,314
pamir_clu,exceptions,12
pamir_clu,hold_slack_ns,0.10469
pamir_clu,max_delays_ns,8.5
pamir_clu,period_ns,8.51
pamir_clu,power_mw,86.092
pamir_clu,setup_slack_ns,0.92398
pamir_clu,synth_cells,62427
pamir_clu,timed_endpoints,82092
pamir_clu,wire_length_um,6.25679e+06
pamir_clu_eco,bench_busy_cycles,0
pamir_clu_eco,bench_event_hits,600
pamir_clu_eco,bench_peak_from_ns,10370
pamir_clu_eco,bench_peak_to_ns,49770
pamir_clu_eco,bench_photons_per_event,129.41
pamir_clu_eco,bench_port_load_pct,100
pamir_clu_eco,bench_split_pct,24
pamir_clu_eco,cell_area_um2,1.45717e+06
pamir_clu_eco,core_area_um2,4.92587e+06
pamir_clu_eco,die_area_um2,9.1204e+06
pamir_clu_eco,excepted_endpoints,314
pamir_clu_eco,exceptions,12
pamir_clu_eco,hold_slack_ns,0.10361
pamir_clu_eco,max_delays_ns,8.5
pamir_clu_eco,period_ns,8.51
pamir_clu_eco,power_mw,87.7515
pamir_clu_eco,setup_slack_ns,0.861099
pamir_clu_eco,synth_cells,59503
pamir_clu_eco,timed_endpoints,79308
pamir_clu_eco,wire_length_um,5.83601e+06
