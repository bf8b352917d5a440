# Times in ps and capacitances in fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fb_clk -period 1000 [get_ports fb_clk]
set_clock_uncertainty -setup 30 [get_clocks fb_clk]
set_clock_uncertainty -hold 8 [get_clocks fb_clk]

# Each lane clock is core_clk inverted by its forwarding cell. It carries the same
# uncertainty as every clock (the specification, Targets): 30 ps for setup, 8 ps for hold.
foreach lane {0 1 2 3} {
    create_generated_clock -name dac_lclk$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports "dac_lclk\[$lane\]"]
    set_clock_uncertainty -setup 30 [get_clocks dac_lclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks dac_lclk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: both clock muxes select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flip-flops capture D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DESIGN RULES
# Every net is held to 32 loads, because placement estimates miss most of the via
# resistance of a net with many pins. A 98-load net read 120 ps placed and 356 ps
# extracted at FF.
set_max_fanout 32 [current_design]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# COMBINER, WEST
set core_outside [at_mean_arrival core_clk]
set combiner_inputs [get_ports {cmb_in_data[*] cmb_in_valid cmb_in_flag}]
set combiner_outputs [get_ports {cmb_st_data[*] cmb_st_valid}]
set_input_delay {*}$core_outside -max 650 $combiner_inputs
set_input_delay {*}$core_outside -min 0 $combiner_inputs
set_output_delay {*}$core_outside -max 650 $combiner_outputs
set_output_delay {*}$core_outside -min 0 $combiner_outputs

# FEEDBACK, SOUTH
# Center-aligned at the pins, so the window counts from fb_clk at its port
set feedback_inputs [get_ports {fb_data[*] fb_valid}]
set_input_delay -clock fb_clk -max 700 $feedback_inputs
set_input_delay -clock fb_clk -min 300 $feedback_inputs

# DAC LANES, EAST
# Every data edge is checked against the falling edge of its own lane clock at the
# pins. Setup and hold are moved onto that same edge, so the output delays of
# -30 and +30 ps form the window on either side of it.
foreach lane {0 1 2 3} {
    set lane_outputs [get_ports "dac${lane}_data\[*\]"]
    set_output_delay -clock dac_lclk$lane -clock_fall -max -30 $lane_outputs
    set_output_delay -clock dac_lclk$lane -clock_fall -min 30 $lane_outputs
    # Setup against the falling edge that leaves with the launch, not the one a period
    # later (the specification, Timing plan)
    set_multicycle_path -setup 0 -to [get_clocks dac_lclk$lane]
    # Setup 0 also moves hold a period earlier, and -1 returns it to the same edge
    set_multicycle_path -hold -1 -to [get_clocks dac_lclk$lane]
}

# Zero output delays keep check_setup from listing the lane clock ports as
# unconstrained endpoints. The ports carry clocks, so no path is timed to them.
set_output_delay -clock core_clk -max 0 [get_ports {dac_lclk[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {dac_lclk[*]}]

# RESET AND SCAN, NORTH
set feedback_outside [at_mean_arrival fb_clk]
set north_inputs [get_ports {core_rst_n scan_clk scan_mode scan_en}]
set_input_delay {*}$core_outside -max 500 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs

# Chains 0 to 6 hold core_clk registers. Chain 7 starts with the fb_clk registers and
# ends with core_clk ones, so scan_in[7] is timed against fb_clk and scan_out[7]
# against core_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$feedback_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$feedback_outside -min 0 [get_ports {scan_in[7]}]

# CROSSINGS
# core_clk and fb_clk are mesochronous and timed as asynchronous. Every crossing
# passes a two-flop synchronizer or is a FIFO word qualified by synchronized Gray
# pointers. The bound keeps the pointer bits within one period of each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk]
# The synchronizers take any hold outcome between the two clocks
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]
# The synchronizers take any hold outcome between the two clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]
