# make lane-table: scripts/lane_skew.tcl at SS and FF on build/flow-eco/results/asap7/kawarau_dpd/base/6_final.odb with the parasitics of make handoff, commit d4bf18c, files differing from it: runs/signoff.csv (M)
corner,lane,min_data_minus_clock_ps,max_data_minus_clock_ps,lane_clock_arrival_ps
SS,0,-13.3,-11.2,325.4
SS,1,-13.9,-11.8,333.7
SS,2,-11.4,-10.5,331.8
SS,3,-11.7,-9.9,331.3
FF,0,-7.9,-5.0,204.7
FF,1,-8.4,-5.3,211.6
FF,2,-5.8,-3.8,209.3
FF,3,-6.0,-3.3,209.0
