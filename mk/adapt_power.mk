ADAPT_CONFIG := signoff/kawarau_dpd_adapt.toml
ADAPT_OUT := build/signoff/adapt
ADAPT_JOBS ?= 2
ADAPT_WINDOW_WORK ?= build/checks/adapt_window
# For example ADAPT_LAYOUT=build/flow to judge the routed database before the ECO
ADAPT_LAYOUT ?= $(ECO_WORK)

.PHONY: adapt-window adapt-power

# ADAPTATION WINDOW
adapt-window:
	ADAPT_WINDOW_WORK=$(ADAPT_WINDOW_WORK) FLOW_HOME=$(FLOW_HOME) scripts/adapt_window.sh $(ADAPT_CONFIG)

# ADAPTATION POWER AND IR DROP
# Only the project's own database is built first. The power sources come from it, so a
# database from elsewhere must match the committed signoff/power_sources.toml.
adapt-power: adapt-window $(if $(filter $(ECO_WORK),$(ADAPT_LAYOUT)),$(FINAL_RESULTS)/6_final.gds power-sources)
	$(SIGNOFF) run $(ADAPT_CONFIG) -D layout=$(ADAPT_LAYOUT) --only power,ir -j $(ADAPT_JOBS) --out $(ADAPT_OUT)
	scripts/power_breakdown.py $(ADAPT_OUT)/power/instances.tsv --run "adaptation window" > $(ADAPT_OUT)/breakdown.rst
	@echo "breakdown written to $(ADAPT_OUT)/breakdown.rst"
