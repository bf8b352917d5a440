# GATING TESTS
# The own bench in tests/gating for the cases that clock gates create and the locked bench
# may not reach. Its vectors are committed, and the target fails when they differ from
# what their generator writes now. GATING_RTL selects another RTL folder, for example a
# copy of release 1.0's.
GATING_WORK := build/gating-tests
GATING_RTL ?= rtl
GATING_RELEASE ?= 846a997

.PHONY: gating-tests gating-tests-faults sram-scramble-tests sram-scramble-tests-faults

gating-tests:
	@mkdir -p $(GATING_WORK)
	@rm -rf $(GATING_WORK)/vectors
	@python3 tests/gating/gen_vectors.py $(GATING_WORK)/vectors > $(GATING_WORK)/vectors.log 2>&1 || \
		{ echo "FAIL gating-tests: tests/gating/gen_vectors.py failed, see $(GATING_WORK)/vectors.log"; exit 1; }
	@diff -r -q -x README tests/gating/vectors $(GATING_WORK)/vectors || \
		{ echo "FAIL gating-tests: tests/gating/vectors differ from what tests/gating/gen_vectors.py writes"; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) tests/gating/run.sh $(GATING_RTL) $(GATING_WORK)/work

# Release 1.0's RTL must pass, and each patch of tests/gating/faults on a copy of it must
# fail its case. The copies come from the release commit, which the patches are written against.
gating-tests-faults:
	@FLOW_HOME=$(FLOW_HOME) tests/gating/faults.sh $(GATING_WORK)/faults $(GATING_RELEASE)

# SRAM READ DATA
# The SRAM cases of the gating bench and the locked bench's SRAM tests, with a model of
# the macros that inverts rd_out once its read cycle is over. Gated macro clocks hold
# rd_out between accesses, so without it a reader that samples late would still pass.
SCRAMBLE_WORK := build/sram-scramble
SCRAMBLE_RTL ?= rtl

sram-scramble-tests:
	@FLOW_HOME=$(FLOW_HOME) tests/sram_scramble/run.sh $(SCRAMBLE_RTL) $(SCRAMBLE_WORK)/work

# Each copy of the RTL in tests/sram_scramble/faults has one reader a cycle late and must fail.
sram-scramble-tests-faults:
	@FLOW_HOME=$(FLOW_HOME) tests/sram_scramble/faults.sh $(SCRAMBLE_WORK)/faults
