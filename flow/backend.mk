include flow/config.mk

# CLOCK TREE
# Settings from the clock tree on live here, so that a change to them reruns the
# flow from the tree and not from synthesis.
export PRE_CTS_TCL = flow/clock_tree.tcl
export POST_CTS_TCL = flow/post_clock_tree.tcl
# One strong SLVT buffer for every level: with LVT, core_clk's insertion delay was
# 365 ps at SS against the specification's 350, and 343 ps with SLVT.
export CLOCK_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
# No dummy loads: in release 1.0 the tree builder added 415 of them, which drew 0.22 mW
# themselves and loaded the tree's nets, and they bought about 6 ps of skew at the tree
# stage (96.4 against 102.4 ps at SS with estimated wires, the same placement).
export CTS_ARGS = -buf_list $(CLOCK_TREE_BUFFER) -root_buf $(CLOCK_TREE_BUFFER) \
                  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
# Clock gates that take the place of leaf buffers: one per SRAM, beside its clock pin,
# and one per register cluster of at most 32 flip-flops. At an SRAM clock pin (25.5 fF)
# ICGx8DC takes 27 ps at SS against the replaced BUFx12f's 25 ps, and ICGx2 takes 68 ps.
# Fed from one level higher still, over a longer wire, the SRAM pins were 50 ps later.
# A register cluster gets ICGx8DC too: in run 14, ICGx5p33DC driving 29 or 32 flip-flops
# gave 63.8 ps of clock-pin slew at TT on the sign-off parasitics, over the kit's 60 ps;
# ICGx8DC on the same parasitics gave 53.9 ps at worst.
export SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export LEAF_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export LEAF_GATE_MAX_SINKS = 32
export FUNCTIONAL_SDC = constraints/func.sdc
# Lane cells, chosen from swaps timed on the first routed database with its extraction,
# one corner at a time: they centre the lane window at SS and FF together.
# Every cell of both paths past the lane's leaf net loses up to 17% between the early
# and the late delay (derates and slews together), so the paths are kept short. SDFHx4
# reaches QN 10 ps sooner than SDFHx1 at SS, and it is the fastest scan flop of the kit.
export LANE_REGISTER = SDFHx4_ASAP7_75t_SL
export LANE_DATA_INVERTER = INVx2_ASAP7_75t_SL
export LANE_DATA_PORT_BUFFER = BUFx3_ASAP7_75t_SL
export LANE_DELAY_CELL = HB3xp67_ASAP7_75t_SL
export LANE_FORWARD_CELL = NOR2x1_ASAP7_75t_SL
export LANE_CLOCK_PORT_BUFFER = BUFx2_ASAP7_75t_L
export LANE_BIT_MAX_DISTANCE_UM = 5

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
