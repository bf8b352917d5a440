# HAND-OFF VIEWS
# The views are written from the routed database that sign-off judges, the ECO
# stage's by default, and HANDOFF_RESULTS points to another results folder. At most
# two openroad sessions of two threads run at once.
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_DATABASE = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SOURCE = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_EXTRACTION := $(HANDOFF_WORK)/kawarau_dpd.spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
OPENROAD_HANDOFF := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 2

HANDOFF_VIEWS := $(HANDOFF_DIR)/kawarau_dpd.gds $(HANDOFF_DIR)/kawarau_dpd.lef \
	$(HANDOFF_DIR)/kawarau_dpd.v $(HANDOFF_DIR)/kawarau_dpd_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kawarau_dpd_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/kawarau_dpd_$(mode)_$(corner),.lib .sdc)))

# The checks on the views, for make signoff to run
HANDOFF_CHECKS := abstract-check
HANDOFF_FAULT_CHECKS := abstract-check-faults

.PHONY: handoff handoff-views abstract-check abstract-check-faults lane-table

handoff:
	$(MAKE) --no-print-directory -j2 -Otarget handoff-views

handoff-views: $(HANDOFF_VIEWS)

# Each session keeps its log, and a failed one shows its last lines.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { grep -v '^\[WARNING STA-1212\]' $(HANDOFF_LOGS)/$(1).log | tail -n 5; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/$(1).log
endef

$(HANDOFF_DIR)/kawarau_dpd.gds: $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kawarau_dpd.lef $(HANDOFF_DIR)/kawarau_dpd.v $(HANDOFF_DIR)/kawarau_dpd_physical.v &: \
		$(HANDOFF_SOURCE) scripts/handoff_physical.tcl scripts/handoff_corner.tcl
	$(call handoff_session,physical,env HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_LEF=$(HANDOFF_DIR)/kawarau_dpd.lef \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/kawarau_dpd.v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/kawarau_dpd_physical.v \
		$(OPENROAD_HANDOFF) scripts/handoff_physical.tcl)

# The kit has one extraction corner, so each corner's SPEF is a link to one file.
$(HANDOFF_EXTRACTION): $(HANDOFF_SOURCE) scripts/handoff_extract.tcl scripts/handoff_corner.tcl
	$(call handoff_session,extract,env HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$@ \
		$(OPENROAD_HANDOFF) scripts/handoff_extract.tcl)

$(HANDOFF_DIR)/kawarau_dpd_%.spef: $(HANDOFF_EXTRACTION)
	ln -f $< $@

# Each Liberty view is written in a session of its own, with only its corner loaded.
HANDOFF_LIBERTY_SCRIPTS := scripts/handoff_liberty.tcl scripts/handoff_margins.tcl scripts/handoff_corner.tcl

$(HANDOFF_DIR)/kawarau_dpd_func_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_EXTRACTION) constraints/func.sdc $(HANDOFF_LIBERTY_SCRIPTS)
	$(call handoff_session,liberty_func_$*,env HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
		HANDOFF_SPEF=$(HANDOFF_EXTRACTION) HANDOFF_SDC=constraints/func.sdc HANDOFF_LIBERTY=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
		$(OPENROAD_HANDOFF) scripts/handoff_liberty.tcl)

$(HANDOFF_DIR)/kawarau_dpd_shift_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_EXTRACTION) constraints/shift.sdc $(HANDOFF_LIBERTY_SCRIPTS)
	$(call handoff_session,liberty_shift_$*,env HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
		HANDOFF_SPEF=$(HANDOFF_EXTRACTION) HANDOFF_SDC=constraints/shift.sdc HANDOFF_LIBERTY=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
		$(OPENROAD_HANDOFF) scripts/handoff_liberty.tcl)

$(HANDOFF_DIR)/kawarau_dpd_func_%.sdc: $(HANDOFF_SOURCE) $(HANDOFF_EXTRACTION) constraints/func.sdc \
		scripts/handoff_sdc.tcl scripts/handoff_corner.tcl
	$(call handoff_session,sdc_func_$*,env HANDOFF_CORNER=$* HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
		HANDOFF_SPEF=$(HANDOFF_EXTRACTION) HANDOFF_SDC=constraints/func.sdc HANDOFF_SDC_VIEW=$@ \
		$(OPENROAD_HANDOFF) scripts/handoff_sdc.tcl)

$(HANDOFF_DIR)/kawarau_dpd_shift_%.sdc: $(HANDOFF_SOURCE) $(HANDOFF_EXTRACTION) constraints/shift.sdc \
		scripts/handoff_sdc.tcl scripts/handoff_corner.tcl
	$(call handoff_session,sdc_shift_$*,env HANDOFF_CORNER=$* HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
		HANDOFF_SPEF=$(HANDOFF_EXTRACTION) HANDOFF_SDC=constraints/shift.sdc HANDOFF_SDC_VIEW=$@ \
		$(OPENROAD_HANDOFF) scripts/handoff_sdc.tcl)

# ABSTRACT CHECK
# The LEF is held to the database once, and each Liberty view to flat timing of the
# database in its mode at its corner, for example abstract-check-shift-FF. Every view
# is checked, and the target fails if any check did.
abstract-check: handoff
	$(MAKE) --no-print-directory -j2 -k -Otarget \
		$(foreach mode,$(HANDOFF_MODES),$(addprefix abstract-check-$(mode)-,$(HANDOFF_CORNERS)))

abstract_mode = $(word 1,$(subst -, ,$*))
abstract_corner = $(word 2,$(subst -, ,$*))
abstract-check-%:
	$(call handoff_session,abstract_check_$(abstract_mode)_$(abstract_corner),env ABSTRACT_MODE=$(abstract_mode) \
		ABSTRACT_CORNER=$(abstract_corner) ABSTRACT_DATABASE=$(HANDOFF_DATABASE) \
		$(if $(filter func-SS,$*),ABSTRACT_LEF=$(HANDOFF_DIR)/kawarau_dpd.lef) \
		ABSTRACT_LIBERTY=$(HANDOFF_DIR)/kawarau_dpd_$(abstract_mode)_$(abstract_corner).lib \
		ABSTRACT_SPEF=$(HANDOFF_DIR)/kawarau_dpd_$(abstract_corner).spef ABSTRACT_SDC=constraints/$(abstract_mode).sdc \
		ABSTRACT_WORK=$(HANDOFF_WORK) $(OPENROAD_HANDOFF) scripts/abstract_check.tcl)
	@grep -E '^(NOTE|FIGURE)' $(HANDOFF_LOGS)/abstract_check_$(abstract_mode)_$(abstract_corner).log

# The abstract check on damaged copies of the views, each of which must give its
# own failing verdict
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults
ABSTRACT_FAULT_CHECK = env ABSTRACT_CORNER=SS ABSTRACT_DATABASE=$(HANDOFF_DATABASE) \
	ABSTRACT_SPEF=$(HANDOFF_DIR)/kawarau_dpd_SS.spef ABSTRACT_WORK=$(HANDOFF_FAULTS)
ABSTRACT_FAULT_FUNC = $(ABSTRACT_FAULT_CHECK) ABSTRACT_MODE=func ABSTRACT_SDC=constraints/func.sdc
ABSTRACT_FAULT_SHIFT = $(ABSTRACT_FAULT_CHECK) ABSTRACT_MODE=shift ABSTRACT_SDC=constraints/shift.sdc
ABSTRACT_FAILED := '^FAIL abstract_check: [0-9]+ mismatch(es)? between'
abstract-check-faults: handoff
	@mkdir -p $(HANDOFF_FAULTS)/logs
	@missed=""; \
	build() { name=$$1; shift; echo "== $$name"; \
		if "$$@" > $(HANDOFF_FAULTS)/logs/$$name.build.log 2>&1; then tail -n 1 $(HANDOFF_FAULTS)/logs/$$name.build.log; return 0; fi; \
		echo "NOT RUN $$name: its bad input was not built, see $(HANDOFF_FAULTS)/logs/$$name.build.log"; \
		missed="$$missed $$name"; return 1; }; \
	edited() { sed "$$1" "$$2" > "$$3" && ! cmp -s "$$2" "$$3" && printf '%s\n' "$$3 is $$2 edited by: $$1"; }; \
	expect() { FAULT_LOGS=$(HANDOFF_FAULTS)/logs tests/own_faults/expect_fail.sh "$$@" || missed="$$missed $$1"; }; \
	\
	build lef_pin_moved tests/own_faults/lef_pin_moved.sh $(HANDOFF_DIR)/kawarau_dpd.lef $(HANDOFF_FAULTS)/pin_moved.lef && \
	expect lef_pin_moved $(ABSTRACT_FAILED) '^MISMATCH pin dac2_data\[7\] lies at ' \
		$(ABSTRACT_FAULT_FUNC) ABSTRACT_LEF=$(HANDOFF_FAULTS)/pin_moved.lef $(OPENROAD_HANDOFF) scripts/abstract_check.tcl; \
	\
	build lef_pin_deleted tests/own_faults/lef_pin_deleted.sh $(HANDOFF_DIR)/kawarau_dpd.lef $(HANDOFF_FAULTS)/pin_deleted.lef && \
	expect lef_pin_deleted $(ABSTRACT_FAILED) '^MISMATCH pin fb_data\[3\] is missing from the LEF' \
		$(ABSTRACT_FAULT_FUNC) ABSTRACT_LEF=$(HANDOFF_FAULTS)/pin_deleted.lef $(OPENROAD_HANDOFF) scripts/abstract_check.tcl; \
	\
	build liberty_arc_changed tests/own_faults/liberty_arc_changed.sh $(HANDOFF_DIR)/kawarau_dpd_func_SS.lib $(HANDOFF_FAULTS)/arc_changed_func_SS.lib && \
	expect liberty_arc_changed $(ABSTRACT_FAILED) '^MISMATCH fb_data\[10\] setup_rising fb_clk rise: ' \
		$(ABSTRACT_FAULT_FUNC) ABSTRACT_LIBERTY=$(HANDOFF_FAULTS)/arc_changed_func_SS.lib $(OPENROAD_HANDOFF) scripts/abstract_check.tcl; \
	\
	build liberty_power_unrelated edited '/^ *pin("fb_data\[10\]")/,/}/{/related_power_pin/d;}' \
		$(HANDOFF_DIR)/kawarau_dpd_func_SS.lib $(HANDOFF_FAULTS)/power_unrelated_func_SS.lib && \
	expect liberty_power_unrelated $(ABSTRACT_FAILED) '^MISMATCH fb_data\[10\] has no related_power_pin$$' \
		$(ABSTRACT_FAULT_FUNC) ABSTRACT_LIBERTY=$(HANDOFF_FAULTS)/power_unrelated_func_SS.lib $(OPENROAD_HANDOFF) scripts/abstract_check.tcl; \
	\
	build liberty_shift_arc_changed tests/own_faults/liberty_arc_changed.sh $(HANDOFF_DIR)/kawarau_dpd_shift_SS.lib \
		$(HANDOFF_FAULTS)/arc_changed_shift_SS.lib && \
	expect liberty_shift_arc_changed $(ABSTRACT_FAILED) '^MISMATCH fb_data\[10\] setup_rising scan_clk rise: ' \
		$(ABSTRACT_FAULT_SHIFT) ABSTRACT_LIBERTY=$(HANDOFF_FAULTS)/arc_changed_shift_SS.lib $(OPENROAD_HANDOFF) scripts/abstract_check.tcl; \
	\
	build liberty_header_uncertainty edited 's/\(uncertainty of scan_clk: setup\) [0-9.]*/\1 0/' \
		$(HANDOFF_DIR)/kawarau_dpd_shift_SS.lib $(HANDOFF_FAULTS)/header_uncertainty_shift_SS.lib && \
	expect liberty_header_uncertainty $(ABSTRACT_FAILED) "^MISMATCH the Liberty header leaves out 'clock uncertainty of scan_clk: " \
		$(ABSTRACT_FAULT_SHIFT) ABSTRACT_LIBERTY=$(HANDOFF_FAULTS)/header_uncertainty_shift_SS.lib $(OPENROAD_HANDOFF) scripts/abstract_check.tcl; \
	\
	if [ -n "$$missed" ]; then echo "FAIL abstract-check-faults: no failing verdict on a bad input from:$$missed"; exit 1; fi; \
	echo "PASS abstract-check-faults"

# PER-LANE SKEW TABLE
# scripts/lane_skew.tcl at SS and FF on the judged database with the hand-off's
# extraction. The committed table names its source on its first line, with the commit
# and every file that differs from it. The state is read before the table is written,
# and the table itself is left out, since this target always rewrites it.
LANE_TABLE := runs/lane_skew.csv
lane-table: $(HANDOFF_SOURCE) $(HANDOFF_EXTRACTION)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@status=0; jobs=""; \
	for corner in SS FF; do \
		rm -f $(HANDOFF_WORK)/lane_skew_$$corner.csv; \
		env LANE_DATABASE=$(HANDOFF_DATABASE) LANE_CORNER=$$corner LANE_SPEF=$(HANDOFF_EXTRACTION) \
			LANE_TABLE=$(HANDOFF_WORK)/lane_skew_$$corner.csv $(OPENROAD_HANDOFF) scripts/lane_skew.tcl \
			> $(HANDOFF_LOGS)/lane_skew_$$corner.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in SS FF; do grep -E '^(FIGURE|PASS|FAIL)' $(HANDOFF_LOGS)/lane_skew_$$corner.log || status=1; done; \
	test -s $(HANDOFF_WORK)/lane_skew_SS.csv && test -s $(HANDOFF_WORK)/lane_skew_FF.csv || exit 1; \
	commit=$$(git rev-parse --short HEAD) && changed=$$(git --no-optional-locks status --porcelain -- ':(exclude)$(LANE_TABLE)') \
		|| { echo "FAIL lane-table: can't read the commit and the changed files"; exit 1; }; \
	differing=$$(printf '%s\n' "$$changed" | awk 'NF { printf "%s%s (%s)", (n++ ? ", " : ""), substr($$0, 4), $$1 }'); \
	{ echo "# make lane-table: scripts/lane_skew.tcl at SS and FF on $(patsubst $(CURDIR)/%,%,$(HANDOFF_DATABASE))$(if $(HANDOFF_RUN), (run $(HANDOFF_RUN))) with the parasitics of make handoff, commit $$commit, $${differing:+files differing from it: }$${differing:-no file differing from it}"; \
		cat $(HANDOFF_WORK)/lane_skew_SS.csv; tail -n +2 $(HANDOFF_WORK)/lane_skew_FF.csv; } > $(LANE_TABLE); \
	echo "table written to $(LANE_TABLE)"; \
	exit $$status
