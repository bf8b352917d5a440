name,figure,value
kawarau_dpd,bench_iteration_cycles,8020
kawarau_dpd,bench_latency_cycles,13
kawarau_dpd,bench_samples_per_cycle,2
kawarau_dpd,bench_workload_end_ns,8396
kawarau_dpd,bench_workload_start_ns,205
kawarau_dpd,cell_area_um2,9888.59
kawarau_dpd,core_area_um2,32269.2
kawarau_dpd,die_area_um2,33670.3
kawarau_dpd,die_aspect_ratio,1.49514
kawarau_dpd,excepted_endpoints,256
kawarau_dpd,exceptions,10
kawarau_dpd,hold_slack_ns,-0.004214
kawarau_dpd,max_delays_ns,0.8
kawarau_dpd,multicycles,-1
kawarau_dpd,period_ns,1
kawarau_dpd,power_mw,59.0216
kawarau_dpd,setup_slack_ns,-0.003327
kawarau_dpd,synth_cells,67245
kawarau_dpd,timed_endpoints,34656
kawarau_dpd,wire_length_um,409086
