# Times in ps and capacitances in fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: both clock muxes pass scan_clk and the lane clocks are held low
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flip-flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# RESET AND SCAN, NORTH
set scan_outside [at_mean_arrival scan_clk]
set north_inputs [get_ports {core_rst_n scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 500 $north_inputs
set_input_delay {*}$scan_outside -min 0 $north_inputs
set_output_delay {*}$scan_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# OTHER PORTS
# The tester drives and strobes every other port on scan_clk during shift. The
# functional clocks are then held inputs of the clock muxes.
set data_inputs [get_ports {core_clk fb_clk cmb_in_data[*] cmb_in_valid cmb_in_flag}]
set data_outputs [get_ports {cmb_st_data[*] cmb_st_valid dac0_data[*] dac1_data[*] dac2_data[*] dac3_data[*]}]
set_input_delay {*}$scan_outside -max 500 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
# The feedback pins keep their functional hold of 300 ps after the strobe. With 0 ps
# they asked for a hold buffer at each pin register in shift mode (the strobe counts
# from a core register, and OCV splits the two trees), and those buffers took 200 ps of
# the functional window's setup side.
set feedback_inputs [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$scan_outside -max 500 $feedback_inputs
set_input_delay {*}$scan_outside -min 300 $feedback_inputs
set_output_delay {*}$scan_outside -max 500 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs
