SIGNOFF_CONFIG := signoff/kawarau_dpd.toml
SIGNOFF_JOBS ?= 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci function early-placed reset-xcheck picture

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# EARLY SIGN-OFF OF THE PLACED DATABASE
early-placed: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# FOUR-STATE RESET SIMULATION
reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side; the placed database is then
# held to the floorplan and scan targets and to the specification's constraints.
ci:
	$(MAKE) --no-print-directory -j2 function place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early-placed

# LAYOUT PICTURE
# PICTURE_STAGE names the database, for example 3_place or 6_final.
PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_DATABASE=$< PICTURE_BOXES=$(WORK)/$(PICTURE_STAGE).boxes openroad -exit -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK)/$(PICTURE_STAGE).boxes runs/$(PICTURE_STAGE).png 400
