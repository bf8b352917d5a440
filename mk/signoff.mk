SIGNOFF_CONFIG := signoff/kawarau_dpd.toml
# The flow's last stage is the ECO, whose database sign-off judges by default.
FINAL_RESULTS := $(ECO_RESULTS)
FINAL_DATABASE := $(FINAL_RESULTS)/6_final.odb
SIGNOFF_JOBS ?= 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci function early-placed reset-xcheck picture mutant-proofs power-sources signoff own-checks \
	own-clock-checks

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# EARLY SIGN-OFF OF THE PLACED DATABASE
early-placed: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# EQUIVALENT MUTANTS
# The four mutants that survive the bench change no output; these proofs show it.
# Survivor 16's proof has two tasks, which sby runs only under --prefix.
mutant-proofs:
	mkdir -p build/mutant-proofs
	cd tests/mutants && for survivor in 11 16 91 94; do sby -f --sequential --prefix ../../build/mutant-proofs/survivor$$survivor survivor$$survivor.sby || exit 1; done

# FOUR-STATE RESET SIMULATION
reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

# CONTINUOUS INTEGRATION
# The function checks run in the background beside the flow, which must not inherit
# a job server: ORFS would then run its placement steps out of order. The placed
# database is then held to the floorplan and scan targets and to the constraints.
ci:
	mkdir -p build
	$(MAKE) --no-print-directory function > build/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory place; place_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/ci-function.log; \
	test $$place_status -eq 0 && test $$function_status -eq 0
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early-placed
	$(MAKE) --no-print-directory gating-tests
	$(MAKE) --no-print-directory sram-scramble-tests

# LAYOUT PICTURE
# PICTURE_STAGE names the database, for example 3_place, and PICTURE_RESULTS its folder
# (build/flow-eco/results/asap7/kawarau_dpd/base for the ECO stage's database).
PICTURE_STAGE ?= 3_place
PICTURE_RESULTS ?= $(RESULTS)
picture: $(PICTURE_RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_DATABASE=$< PICTURE_BOXES=$(WORK)/$(PICTURE_STAGE).boxes openroad -exit -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK)/$(PICTURE_STAGE).boxes runs/$(PICTURE_STAGE).png 400

# POWER SOURCES
# The top's M8 pitch is assumed until the chip grid is known.
TOP_M8_PITCH_UM := 21.6
power-sources: $(FINAL_RESULTS)/6_final.gds
	SOURCES_DATABASE=$(FINAL_DATABASE) SOURCES_M8_PITCH_UM=$(TOP_M8_PITCH_UM) \
		SOURCES_TOML=signoff/power_sources.toml openroad -exit -no_splash scripts/power_sources.tcl

# WHOLE SIGN-OFF
# Everything is rebuilt from the committed files up to the GDS, then the sign-off
# command, the project's own checks, the hand-off views with their check and the
# lane table run on the same routed database. Each
# check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff/kawarau_dpd
# For example --record, to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
OWN_CHECK_LOGS := build/signoff/own
OPENROAD_OWN := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2

signoff: $(FINAL_RESULTS)/6_final.gds power-sources
	mkdir -p $(OWN_CHECK_LOGS)
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(ECO_WORK) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory gating-tests || status=1; \
	$(MAKE) --no-print-directory sram-scramble-tests || status=1; \
	$(MAKE) --no-print-directory adapt-power || status=1; \
	$(MAKE) --no-print-directory $(HANDOFF_CHECKS) lane-table spare-list || status=1; \
	exit $$status

# SPARE CELLS
# runs/spare_cells.csv lists every spare of the final database, named by the commit built.
spare-list: $(FINAL_RESULTS)/6_final.gds
	SPARE_DATABASE=$(FINAL_DATABASE) SPARE_LIST=runs/spare_cells.csv \
		SPARE_RUN="commit $$(git rev-parse --short HEAD)" \
		openroad -exit -no_splash -threads 1 scripts/spare_list.tcl

# The recipe names no $(MAKE), so that make -n only prints it.
OWN_MAKE := $(MAKE) --no-print-directory
# Each check keeps its log and shows its last line, or its figures and faults if it failed.
OWN_RUN = run() { name=$$1; shift; echo "== $$name"; if "$$@" > $(OWN_CHECK_LOGS)/$$name.log 2>&1; then tail -n 1 $(OWN_CHECK_LOGS)/$$name.log; else status=1; grep -E 'FIGURE|FAIL' $(OWN_CHECK_LOGS)/$$name.log | tail -n 5; fi; };

own-checks: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(OWN_CHECK_LOGS)
	@status=0; \
	$(OWN_RUN) \
	run reset_xcheck env FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh; \
	run scan_shift env FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(FINAL_DATABASE); \
	run slvt_share env SLVT_INPUT=$(FINAL_DATABASE) $(OPENROAD_OWN) scripts/slvt_share.tcl; \
	run utilization env UTILIZATION_DATABASE=$(FINAL_DATABASE) UTILIZATION_TARGET_PCT=53 UTILIZATION_TOLERANCE_PCT=1 $(OPENROAD_OWN) scripts/utilization.tcl; \
	run latency env LATENCY_DATABASE=$(FINAL_DATABASE) $(OPENROAD_OWN) scripts/latency_check.tcl; \
	run routed_cells env COUNT_DATABASE=$(FINAL_DATABASE) $(OPENROAD_OWN) scripts/cell_count.tcl; \
	$(OWN_MAKE) own-clock-checks || status=1; \
	$(OWN_MAKE) sram-clock || status=1; \
	exit $$status

# CLOCK CHECKS ON THE SIGN-OFF EXTRACTION
# The skew and lane checks of the routed database read the SPEF that sign-off wrote for
# each corner. A SPEF that is missing, or older than the database, fails them, because the
# scripts would otherwise estimate parasitics from placement and pass a database that
# sign-off never extracted. The database is no prerequisite, so that this target never
# starts the flow.
own-clock-checks:
	@mkdir -p $(OWN_CHECK_LOGS)
	@status=0; \
	$(OWN_RUN) \
	for corner in SS FF; do \
		spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
		if [ ! -r $$spef ]; then echo "FAIL own-checks: no sign-off SPEF for $$corner ($$spef)"; status=1; continue; fi; \
		if [ $$spef -ot $(FINAL_DATABASE) ]; then echo "FAIL own-checks: the sign-off SPEF for $$corner ($$spef) is older than $(FINAL_DATABASE)"; status=1; continue; fi; \
		run clock_skew_$$corner env SKEW_DATABASE=$(FINAL_DATABASE) SKEW_CORNER=$$corner SKEW_SPEF=$$spef $(OPENROAD_OWN) scripts/clock_skew.tcl; \
		run clock_skew_shift_$$corner env SKEW_MODE=shift SKEW_DATABASE=$(FINAL_DATABASE) SKEW_CORNER=$$corner SKEW_SPEF=$$spef $(OPENROAD_OWN) scripts/clock_skew.tcl; \
		run lane_skew_$$corner env LANE_DATABASE=$(FINAL_DATABASE) LANE_CORNER=$$corner LANE_TABLE=$(OWN_CHECK_LOGS)/lane_skew_$$corner.csv LANE_SPEF=$$spef $(OPENROAD_OWN) scripts/lane_skew.tcl; \
	done; \
	exit $$status

# SRAM CLOCKS
# Each SRAM's clk pin against its port registers, its gate's enable checks and its
# min_period, on the sign-off extraction at both corners. A SPEF that is missing or
# older than the database fails, as in own-clock-checks.
.PHONY: sram-clock
sram-clock:
	@mkdir -p $(OWN_CHECK_LOGS)
	@status=0; \
	$(OWN_RUN) \
	for corner in SS FF; do \
		spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
		if [ ! -r $$spef ]; then echo "FAIL sram-clock: no sign-off SPEF for $$corner ($$spef)"; status=1; continue; fi; \
		if [ $$spef -ot $(FINAL_DATABASE) ]; then echo "FAIL sram-clock: the sign-off SPEF for $$corner ($$spef) is older than $(FINAL_DATABASE)"; status=1; continue; fi; \
		run sram_clock_$$corner env SRAM_DATABASE=$(FINAL_DATABASE) SRAM_CORNER=$$corner SRAM_SPEF=$$spef $(OPENROAD_OWN) scripts/sram_clock.tcl; \
	done; \
	exit $$status
