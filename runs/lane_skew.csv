# make lane-table: scripts/lane_skew.tcl at SS and FF on build/flow/results/asap7/kawarau_dpd/base/6_final.odb (run 08) with the parasitics of make handoff, checkout 066b524 with local changes
corner,lane,min_data_minus_clock_ps,max_data_minus_clock_ps,lane_clock_arrival_ps
SS,0,5.6,10.8,295.1
SS,1,3.5,8.1,298.2
SS,2,5.9,9.6,298.7
SS,3,3.4,6.7,300.1
FF,0,5.6,8.7,183.5
FF,1,4.3,7.1,186.1
FF,2,5.5,7.8,187.2
FF,3,4.4,6.7,187.6
