# make lane-table: scripts/lane_skew.tcl at SS and FF on build/flow-eco/results/asap7/kawarau_dpd/base/6_final.odb with the parasitics of make handoff, checkout 846a997 with local changes
corner,lane,min_data_minus_clock_ps,max_data_minus_clock_ps,lane_clock_arrival_ps
SS,0,-2.5,-0.3,316.5
SS,1,-3.3,0.6,317.7
SS,2,-3.6,2.3,319.7
SS,3,-2.9,0.0,319.3
FF,0,-1.8,0.1,198.4
FF,1,-1.9,1.5,199.3
FF,2,-3.2,1.0,201.5
FF,3,-2.4,0.1,203.2
