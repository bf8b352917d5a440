# make lane-table: scripts/lane_skew.tcl at SS and FF on build/flow-eco/results/asap7/kawarau_dpd/base/6_final.odb with the parasitics of make handoff, commit 65c8f50, files differing from it: runs/signoff.csv (M)
corner,lane,min_data_minus_clock_ps,max_data_minus_clock_ps,lane_clock_arrival_ps
SS,0,-2.1,0.3,321.3
SS,1,-0.5,3.2,325.4
SS,2,-2.9,1.4,326.2
SS,3,-2.8,0.1,326.8
FF,0,-1.0,0.9,202.3
FF,1,0.1,2.8,209.3
FF,2,-1.6,1.4,209.7
FF,3,-1.8,0.5,210.5
