# make lane-table: scripts/lane_skew.tcl at SS and FF on build/flow-eco/results/asap7/kawarau_dpd/base/6_final.odb with the parasitics of make handoff, checkout 9d161b8 with local changes
corner,lane,min_data_minus_clock_ps,max_data_minus_clock_ps,lane_clock_arrival_ps
SS,0,-1.8,3.4,315.7
SS,1,-3.0,0.8,318.1
SS,2,-2.6,1.2,318.9
SS,3,-1.8,1.2,318.4
FF,0,-0.9,2.6,197.7
FF,1,-2.0,1.1,200.1
FF,2,-1.6,1.6,200.6
FF,3,-1.1,1.5,200.5
