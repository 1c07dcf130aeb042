# Test of the engine ECO's slew repair and driver check on a small case
# Include from the Makefile or run alone: make -f tests/eco/eco.mk eco-test eco-test-fails
#
# eco-test: the repair on tests/cases/eco_slew_case.v, whose driver's own
# output is over the target, must leave every net with one driver.
# eco-test-fails: the bad input, a buffer inserted with the net's driver among
# its loads (the edit behind the structure, equivalence and gate-level misses
# of a rebuild of commit 0d8cd0f), must stop the driver check.

ECO_TEST_DIR := build/eco_test
ECO_TEST_INPUTS := tests/eco/eco_slew_test.tcl tests/cases/eco_slew_case.v flow/lme_engine/eco_slew.tcl \
  flow/lme_engine/eco_check.tcl
eco_test_env = ECO_TEST=$(1) THREADS=1 BUILD_DIR=$(ECO_TEST_DIR)/$(1) BUILD_ROOT=$(ECO_TEST_DIR) MACROS= BLOCKS=

.PHONY: eco-test eco-test-fails

# Run the test in mode $(1); the log is $(ECO_TEST_DIR)/$(1)/test.log and the
# session's exit status $(ECO_TEST_DIR)/$(1)/exit_code
define eco_test_run
	@rm -rf $(ECO_TEST_DIR)/$(1)
	@mkdir -p $(ECO_TEST_DIR)/$(1)
	env $(call eco_test_env,$(1)) openroad -no_init -no_splash -exit tests/eco/eco_slew_test.tcl \
	  > $(ECO_TEST_DIR)/$(1)/test.log 2>&1; echo $$? > $(ECO_TEST_DIR)/$(1)/exit_code
	@grep -E '^(test:|eco:|ECO TEST|Error)' $(ECO_TEST_DIR)/$(1)/test.log
endef

eco-test: $(ECO_TEST_INPUTS)
	$(call eco_test_run,repair)
	test "$$(cat $(ECO_TEST_DIR)/repair/exit_code)" -eq 0
	grep -q '^eco:   driver over the target: u_drv/Y' $(ECO_TEST_DIR)/repair/test.log
	grep -q '^eco: driver check (after the slew repair): each of' $(ECO_TEST_DIR)/repair/test.log
	grep -q '^ECO TEST PASS' $(ECO_TEST_DIR)/repair/test.log

eco-test-fails: $(ECO_TEST_INPUTS)
	$(call eco_test_run,bad)
	test "$$(cat $(ECO_TEST_DIR)/bad/exit_code)" -ne 0
	grep -qx 'eco:   n: 7 loads and no driver' $(ECO_TEST_DIR)/bad/test.log
	grep -qx 'eco:   ecoslew_net_bad[0-9]*: 2 drivers (u_drv/Y, ecoslew_bad[0-9]*/Y)' $(ECO_TEST_DIR)/bad/test.log
	grep -q 'driver check (after a buffer with the driver among its loads): 2 of' $(ECO_TEST_DIR)/bad/test.log
	! grep -q '^ECO TEST PASS' $(ECO_TEST_DIR)/bad/test.log
