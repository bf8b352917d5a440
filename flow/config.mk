export DESIGN_NAME = kawarau_dpd
export DESIGN_NICKNAME = kawarau_dpd
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Every module keeps its hierarchy, so that each cell carries its unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# CORNERS
# The SRAMs have one typical view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL = flow/power_grid.tcl
export TARGET_UTILIZATION = 0.53
export ASPECT_RATIO = 1.5
export PLACED_GROWTH = 1.15
include flow/outline.mk
export CHANNEL_UM = 14
export STACK_GAP_UM = 0.54
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
