# OWN CHECKS ON BAD INPUTS
# Each own check runs once on a copy of the clock tree or placed database, or of the
# RTL, with a known fault, or without its sign-off SPEF, and must give its own failing
# verdict. A check that could not run counts as a miss. The databases are no
# prerequisites, so that this target never starts the flow.
FAULT_DATABASE ?= $(RESULTS)/4_cts.odb
FAULT_WORK := build/own-faults
FAULT_LOGS := $(FAULT_WORK)/logs
OPENROAD_FAULT := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2
# The floorplan check reads the flow's settings, so it runs through the flow's make on a
# copy of the placed database. The recipe names no $(MAKE), so that make -n only prints it.
FAULT_PLACED_DATABASE ?= $(RESULTS)/3_place.odb
FAULT_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FAULT_WORK)/flow NUM_CORES=2
FAULT_MAKE := $(MAKE) -s --no-print-directory

.PHONY: own-check-faults

own-check-faults:
	@test -r $(FAULT_DATABASE) || { echo "FAIL own-check-faults: can't read $(FAULT_DATABASE)"; exit 1; }
	@mkdir -p $(FAULT_LOGS)
	@missed=""; \
	build() { name=$$1; shift; echo "== $$name"; \
		if "$$@" > $(FAULT_LOGS)/$$name.build.log 2>&1; then grep -v '^\[' $(FAULT_LOGS)/$$name.build.log | tail -n 1; return 0; fi; \
		echo "NOT RUN $$name: its bad input was not built, see $(FAULT_LOGS)/$$name.build.log"; \
		missed="$$missed $$name"; return 1; }; \
	damage() { rm -f $(FAULT_WORK)/$$1.odb; \
		env FAULT_DATABASE=$(FAULT_DATABASE) FAULT_OUTPUT=$(FAULT_WORK)/$$1.odb $(OPENROAD_FAULT) tests/own_faults/$$2 \
			&& test -r $(FAULT_WORK)/$$1.odb; }; \
	expect() { FAULT_LOGS=$(FAULT_LOGS) tests/own_faults/expect_fail.sh "$$@" || missed="$$missed $$1"; }; \
	\
	build reset_xcheck tests/own_faults/csr_ready_unreset.sh $(FAULT_WORK)/rtl && \
	expect reset_xcheck '^FAIL reset_xcheck: [12] of 2 runs failed$$' '^fb_start_ns=0: UNKNOWN ready ' \
		env FLOW_HOME=$(FLOW_HOME) RESET_XCHECK_WORK=$(FAULT_WORK)/reset_xcheck scripts/reset_xcheck.sh $(FAULT_WORK)/rtl; \
	\
	build reset_xcheck_gate tests/own_faults/setting_gate_unreset.sh $(FAULT_WORK)/rtl_setting_gate && \
	expect reset_xcheck_gate '^FAIL reset_xcheck: [12] of 2 runs failed$$' '^fb_start_ns=0: UNKNOWN pa_gain ' \
		env FLOW_HOME=$(FLOW_HOME) RESET_XCHECK_WORK=$(FAULT_WORK)/reset_xcheck_gate scripts/reset_xcheck.sh $(FAULT_WORK)/rtl_setting_gate; \
	\
	build scan_shift damage scan_link_tied scan_link_tied.tcl && \
	expect scan_shift '^FAIL scan_shift: SCAN FAIL, see ' '^CHAIN [0-9]+: no length' \
		env FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_WORK=$(FAULT_WORK)/scan_shift scripts/scan_shift.sh $(FAULT_WORK)/scan_link_tied.odb; \
	\
	build slvt_share damage slvt_everywhere slvt_everywhere.tcl && \
	expect slvt_share '^FAIL slvt_share: [0-9.]+% of the cells are SLVT, limit ' '^FIGURE slvt_share_pct ' \
		env SLVT_INPUT=$(FAULT_WORK)/slvt_everywhere.odb $(OPENROAD_FAULT) scripts/slvt_share.tcl; \
	\
	build utilization damage core_shrunk core_shrunk.tcl && \
	expect utilization '^FAIL utilization: [0-9.]+% used, target ' '^FIGURE utilization_pct ' \
		env UTILIZATION_DATABASE=$(FAULT_WORK)/core_shrunk.odb UTILIZATION_TARGET_PCT=53 UTILIZATION_TOLERANCE_PCT=1 $(OPENROAD_FAULT) scripts/utilization.tcl; \
	\
	build latency damage dac_extra_stage dac_extra_stage.tcl && \
	expect latency '^FAIL latency_check: .*the latency differs between pins' '^1 pins at a latency of [0-9]+ registers, such as dac2_data\[7\]$$' \
		env LATENCY_DATABASE=$(FAULT_WORK)/dac_extra_stage.odb $(OPENROAD_FAULT) scripts/latency_check.tcl; \
	\
	build clock_skew damage clock_branch_delay clock_branch_delay.tcl && \
	expect clock_skew '^FAIL clock_skew: .*fb_clk skew [0-9.]+ ps, limit 80.* at SS$$' '^FIGURE fb_clk_skew_ss_ps ' \
		env SKEW_DATABASE=$(FAULT_WORK)/clock_branch_delay.odb SKEW_CORNER=SS $(OPENROAD_FAULT) scripts/clock_skew.tcl; \
	\
	build clock_skew_shift damage scan_clock_bypass scan_clock_bypass.tcl && \
	expect clock_skew_shift '^FAIL clock_skew: .*scan_clk skew over both trees [0-9.]+ ps, limit 80.* at SS$$' '^FIGURE scan_clk_skew_ss_ps ' \
		env SKEW_MODE=shift SKEW_DATABASE=$(FAULT_WORK)/scan_clock_bypass.odb SKEW_CORNER=SS $(OPENROAD_FAULT) scripts/clock_skew.tcl; \
	\
	build lane_skew damage lane_data_delay lane_data_delay.tcl && \
	expect lane_skew '^FAIL lane_skew: .*lane 1 data from .* at SS$$' '^FIGURE lane_window_ss_ps ' \
		env LANE_DATABASE=$(FAULT_WORK)/lane_data_delay.odb LANE_CORNER=SS LANE_TABLE=$(FAULT_WORK)/lane_skew_ss.csv \
			$(OPENROAD_FAULT) scripts/lane_skew.tcl; \
	\
	build own_checks_spef sh -c 'rm -rf $(FAULT_WORK)/no_parasitics && mkdir -p $(FAULT_WORK)/no_parasitics/parasitics && echo "no SPEF in $(FAULT_WORK)/no_parasitics/parasitics"' && \
	expect own_checks_spef '^FAIL own-checks: no sign-off SPEF for FF ' '^FAIL own-checks: no sign-off SPEF for SS ' \
		sh -c '$(FAULT_MAKE) own-clock-checks SIGNOFF_OUT=$(FAULT_WORK)/no_parasitics \
			FINAL_DATABASE=$(FAULT_DATABASE) OWN_CHECK_LOGS=$(FAULT_WORK)/own_checks 2>/dev/null'; \
	\
	build check_floorplan env FAULT_DATABASE=$(FAULT_PLACED_DATABASE) FAULT_OUTPUT=$(FAULT_WORK)/placed_core_shrunk.odb \
		$(OPENROAD_FAULT) tests/own_faults/core_shrunk.tcl && \
	expect check_floorplan '^Error: check_floorplan.tcl, [0-9]+ check_floorplan: [0-9]+ faults in ' \
		'^FAIL utilization +[0-9.]+% of [0-9]+ um2 placed before the tree, plan ' \
		sh -c '$(FAULT_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
			CHECK_DATABASE=$(FAULT_WORK)/placed_core_shrunk.odb 2>/dev/null'; \
	\
	build sram_clock env FAULT_DATABASE=$(FINAL_DATABASE) FAULT_OUTPUT=$(FAULT_WORK)/sram_gate_bypass.odb \
		$(OPENROAD_FAULT) tests/own_faults/sram_gate_bypass.tcl && \
	expect sram_clock '^FAIL sram_clock: .*u_jac1 has no clock gate in front of its clk pin.* at SS$$' '^FIGURE sram_clock_pin_latest_ss_ps ' \
		env SRAM_DATABASE=$(FAULT_WORK)/sram_gate_bypass.odb SRAM_CORNER=SS SRAM_SPEF=$(FINAL_RESULTS)/6_final.spef \
			$(OPENROAD_FAULT) scripts/sram_clock.tcl; \
	\
	if [ -n "$$missed" ]; then echo "FAIL own-check-faults: no failing verdict on a bad input from:$$missed"; exit 1; fi; \
	echo "PASS own-check-faults"
