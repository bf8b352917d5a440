include flow/config.mk

# CLOCK TREE
# Settings from the clock tree on live here, so that a change to them reruns the
# flow from the tree and not from synthesis.
export PRE_CTS_TCL = flow/clock_tree.tcl
export POST_CTS_TCL = flow/post_clock_tree.tcl
# One strong SLVT buffer for every level: with LVT, core_clk's insertion delay was
# 365 ps at SS against the specification's 350, and 343 ps with SLVT.
export CLOCK_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -buf_list $(CLOCK_TREE_BUFFER) -root_buf $(CLOCK_TREE_BUFFER) \
                  -sink_clustering_enable -balance_levels -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC = constraints/func.sdc
# Lane cells, chosen from swaps timed on the first routed database with its extraction,
# one corner at a time: they centre the lane window at SS and FF together.
export LANE_DATA_INVERTER = INVx2_ASAP7_75t_SL
export LANE_DATA_PORT_BUFFER = BUFx3_ASAP7_75t_SL
export LANE_DELAY_CELL = HB3xp67_ASAP7_75t_SL
export LANE_FORWARD_CELL = NOR2x1_ASAP7_75t_SL
export LANE_CLOCK_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Scan clock balance: the delay chain on the feedback mux's scan_clk input
export SCAN_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_SL
export SCAN_CLOCK_DELAY_ESTIMATE_PS = 12
# Hold margin of the scan links and of the repair in shift mode, against the flow's 20 ps
export SCAN_HOLD_MARGIN = 5

# ROUTING
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/stage_report.tcl

# FINISH
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
