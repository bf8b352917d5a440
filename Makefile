FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
VARIANT ?=
WORK := build/flow$(if $(VARIANT),-$(VARIANT))
RESULTS := $(WORK)/results/asap7/kawarau_dpd/base
HASHES := $(WORK)/hashes
NUM_CORES := 8

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS from a design's
# config, so the whole list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# From the clock tree on, the flow reads flow/backend.mk, which adds its settings to
# flow/config.mk, so that they rerun only the stages that they change.
BACKEND := $(subst DESIGN_CONFIG=flow/config.mk,DESIGN_CONFIG=flow/backend.mk,$(ORFS))

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/func.sdc
FLOORPLAN_INPUTS := flow/config.mk flow/outline.mk flow/pre_floorplan.tcl flow/scan_replace.tcl \
	flow/pins.tcl flow/macros.tcl flow/power_grid.tcl
PLACE_INPUTS := flow/config.mk flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/lane_ports.tcl \
	flow/check_placement.tcl constraints/func.sdc constraints/shift.sdc
CTS_INPUTS := flow/backend.mk flow/clock_tree.tcl flow/lane_cells.tcl flow/post_clock_tree.tcl flow/stage_report.tcl \
	flow/scan_clock_balance.tcl scripts/clock_skew.tcl flow/shift_hold.tcl constraints/func.sdc constraints/shift.sdc
GRT_INPUTS := flow/backend.mk flow/pre_global_route.tcl flow/stage_report.tcl
ROUTE_INPUTS := flow/backend.mk
FINAL_INPUTS := flow/backend.mk flow/final_timing.tcl flow/stage_report.tcl
ECO_INPUTS := flow/backend.mk flow/eco_shift.tcl flow/eco.tcl flow/eco_route.tcl constraints/shift.sdc flow/final_timing.tcl flow/stage_report.tcl

.PHONY: synth floorplan place cts grt route final eco cells early check-floorplan timing \
	clock-checks clean-flow FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# CONTENT HASHES
# A stage's hash file is rewritten only when the content of its inputs, the flow
# command or an earlier stage's inputs change, so file dates never rerun a stage. The
# work folder is left out of the command, so that a finished variant can replace it.
define content_hash
	@mkdir -p $(HASHES)
	@{ echo "$(subst WORK_HOME=$(WORK) ,,$(ORFS))"; sha256sum $(2); cat $(3) /dev/null; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(HASHES)/synth: FORCE
	$(call content_hash,$@,$(SYNTH_INPUTS))

$(HASHES)/floorplan: $(HASHES)/synth FORCE
	$(call content_hash,$@,$(FLOORPLAN_INPUTS),$(HASHES)/synth)

$(HASHES)/place: $(HASHES)/floorplan FORCE
	$(call content_hash,$@,$(PLACE_INPUTS),$(HASHES)/floorplan)

$(HASHES)/cts: $(HASHES)/place FORCE
	$(call content_hash,$@,$(CTS_INPUTS),$(HASHES)/place)

$(HASHES)/grt: $(HASHES)/cts FORCE
	$(call content_hash,$@,$(GRT_INPUTS),$(HASHES)/cts)

$(HASHES)/route: $(HASHES)/grt FORCE
	$(call content_hash,$@,$(ROUTE_INPUTS),$(HASHES)/grt)

$(HASHES)/final: $(HASHES)/route FORCE
	$(call content_hash,$@,$(FINAL_INPUTS),$(HASHES)/route)

$(HASHES)/eco: $(HASHES)/final FORCE
	$(call content_hash,$@,$(ECO_INPUTS),$(HASHES)/final)

# STAGES
$(RESULTS)/1_synth.odb: $(HASHES)/synth
	rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan $(RESULTS)/1_synth.odb
	rm -f $@
	$(ORFS) do-floorplan

# The placed database is held to its constraints in both modes right after global placement.
$(RESULTS)/3_place.odb: $(HASHES)/place $(RESULTS)/2_floorplan.odb
	rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=flow/check_placement.tcl RUN_LOG_NAME_STEM=3_3_check_func CHECK_SDC=constraints/func.sdc CHECK_ENDPOINTS=1
	$(ORFS) run RUN_SCRIPT=flow/check_placement.tcl RUN_LOG_NAME_STEM=3_3_check_shift CHECK_SDC=constraints/shift.sdc CHECK_ENDPOINTS=0
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(HASHES)/cts $(RESULTS)/3_place.odb
	rm -f $@
	$(BACKEND) do-4_1_cts
	cp constraints/shift.sdc $(RESULTS)/4_1_shift.sdc
	$(BACKEND) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(BACKEND) do-4_cts

# Global routing stops here, so that congestion and timing are read before detailed routing.
$(RESULTS)/5_1_grt.odb: $(HASHES)/grt $(RESULTS)/4_cts.odb
	rm -f $@
	$(BACKEND) do-5_1_grt

$(RESULTS)/5_route.odb: $(HASHES)/route $(RESULTS)/5_1_grt.odb
	rm -f $@
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(HASHES)/final $(RESULTS)/5_route.odb
	rm -f $@
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO
# The last misses of the routed database are repaired in a work folder of its own, from
# the routed database and its extraction: hold in shift mode in one session, then slew,
# hold and setup in func mode in a second, and detailed routing of the changed nets in a
# third. With nothing to repair the routed database and the flow's final views are
# copied unchanged.
ECO_WORK ?= $(WORK)-eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/kawarau_dpd/base
ECO_HOLD_MARGIN := 8
ECO_SETUP_MARGIN := 5
ECO_HOLD_DELAY_CELL := BUFx2_ASAP7_75t_R
# Clock-pin slew at SS above which a register gate is split (flow/eco.tcl)
ECO_GATE_SLEW_PS := 55
# Hold uncertainty, in place of 8 ps, on the clock pins below a split gate's leaf net
ECO_SPLIT_HOLD_UNCERTAINTY_PS := 30
ECO_FLOW := $(subst WORK_HOME=$(WORK) ,WORK_HOME=$(ECO_WORK) ,$(BACKEND)) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_DELAY_CELL=$(ECO_HOLD_DELAY_CELL) ECO_GATE_SLEW_PS=$(ECO_GATE_SLEW_PS) \
	ECO_SPLIT_HOLD_UNCERTAINTY_PS=$(ECO_SPLIT_HOLD_UNCERTAINTY_PS)

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(HASHES)/eco $(RESULTS)/6_final.gds
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/kawarau_dpd/base $(ECO_WORK)/reports/asap7/kawarau_dpd/base
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	cp constraints/shift.sdc $(ECO_RESULTS)/6_0_shift.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	if cmp -s $(ECO_RESULTS)/6_0_routed.odb $(ECO_RESULTS)/6_1_fill.odb; then \
		cp $(addprefix $(RESULTS)/6_final.,odb def v spef gds) $(ECO_RESULTS)/; \
	else \
		$(ECO_FLOW) do-6_report do-gds; \
	fi

# REPORTS AND CHECKS
cells: $(RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=scripts/cell_count.tcl RUN_LOG_NAME_STEM=cells COUNT_DATABASE=$(RESULTS)/1_synth.odb

timing: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/unit_timing.tcl RUN_LOG_NAME_STEM=3_place_timing TIMING_DATABASE=$(RESULTS)/3_place.odb

check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(RESULTS)/3_place.odb

# Insertion delay and skew of both trees, scan_clk's to each tree in shift mode, and the lane
# table, at SS and FF on the tree's database.
# Every check runs and keeps its log, and the target fails if any of them failed. On a
# routed database, CHECK_SPEF gives the extracted parasitics, for example
# make clock-checks CHECK_DATABASE=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef
CHECK_DATABASE ?= $(RESULTS)/4_cts.odb
CHECK_SPEF ?=
CHECK_LOGS := $(WORK)/logs/asap7/kawarau_dpd/base
OPENROAD_CHECK := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2
clock-checks: $(CHECK_DATABASE)
	@status=0; \
	stage=$(basename $(notdir $(CHECK_DATABASE))); \
	for corner in SS FF; do \
		log=$(CHECK_LOGS)/$${stage}_clock_skew_$$corner.log; \
		SKEW_DATABASE=$(CHECK_DATABASE) SKEW_CORNER=$$corner $(if $(CHECK_SPEF),SKEW_SPEF=$(CHECK_SPEF)) \
			$(OPENROAD_CHECK) scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
		grep -E 'sinks|FIGURE|PASS|FAIL' $$log; \
		log=$(CHECK_LOGS)/$${stage}_clock_skew_shift_$$corner.log; \
		SKEW_MODE=shift SKEW_DATABASE=$(CHECK_DATABASE) SKEW_CORNER=$$corner $(if $(CHECK_SPEF),SKEW_SPEF=$(CHECK_SPEF)) \
			$(OPENROAD_CHECK) scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
		grep -E 'sinks|FIGURE|PASS|FAIL' $$log; \
		log=$(CHECK_LOGS)/$${stage}_lane_skew_$$corner.log; \
		LANE_DATABASE=$(CHECK_DATABASE) LANE_CORNER=$$corner $(if $(CHECK_SPEF),LANE_SPEF=$(CHECK_SPEF)) \
			LANE_TABLE=$(WORK)/reports/lane_skew_$${stage}_$$corner.csv \
			$(OPENROAD_CHECK) scripts/lane_skew.tcl > $$log 2>&1 || status=1; \
		grep -E '^(corner|SS|FF) |FIGURE|PASS|FAIL' $$log; \
	done; \
	exit $$status

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/kawarau_dpd.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK)

FORCE:

include mk/handoff.mk
include mk/signoff.mk
include mk/own_faults.mk
include mk/adapt_power.mk
include mk/gating_tests.mk
