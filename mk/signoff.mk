SIGNOFF_CONFIG := signoff/kawarau_dpd.toml
SIGNOFF_JOBS ?= 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci function early-placed reset-xcheck picture mutant-proofs

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# EARLY SIGN-OFF OF THE PLACED DATABASE
early-placed: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# EQUIVALENT MUTANTS
# The three mutants that survive the bench change no output; these proofs show it.
mutant-proofs:
	mkdir -p build/mutant-proofs
	cd tests/mutants && for survivor in 9 91 94; do sby -f -d ../../build/mutant-proofs/survivor$$survivor survivor$$survivor.sby || exit 1; done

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

# LAYOUT PICTURE
# PICTURE_STAGE names the database, for example 3_place or 6_final.
PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_DATABASE=$< PICTURE_BOXES=$(WORK)/$(PICTURE_STAGE).boxes openroad -exit -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK)/$(PICTURE_STAGE).boxes runs/$(PICTURE_STAGE).png 400
