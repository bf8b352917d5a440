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
# With the lane registers, inverters and data port buffers in SLVT, the lane clock's
# LVT port buffer left every data edge within 10 ps of its clock at SS and 4 ps at FF.
export LANE_CLOCK_PORT_BUFFER = BUFx2_ASAP7_75t_L

# ROUTING
export MIN_CLK_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = flow/stage_report.tcl

# FINISH
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
