# Four-state reset check of lme_engine with Icarus, and the same check on a copy with one reset removed
# Include from the Makefile or run alone: make -f tests/xcheck/xcheck.mk xcheck xcheck-fails

XCHECK_DIR := build/xcheck
XCHECK_BAD_DIR := build/xcheck_bad
XCHECK_TIMEOUT_S := 60
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lme_engine.json"))["files"]))')
XCHECK_MODELS := tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x256.sv \
  tb/macros/fakeram7_128x64.sv tests/unit/ICGx2_ASAP7_75t_L.sv
XCHECK_TB := tests/xcheck/lme_xcheck_tb.sv

.PHONY: xcheck xcheck-fails

# Build and run in directory $(1) on the RTL files $(2); the log is $(1)/xcheck.log
define xcheck_run
	@mkdir -p $(1)
	iverilog -g2012 -s lme_xcheck_tb -o $(1)/xcheck.vvp $(2) $(XCHECK_MODELS) $(XCHECK_TB) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
	timeout $(XCHECK_TIMEOUT_S) vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1; echo $$? > $(1)/exit_code
endef

xcheck:
	@test -n "$(XCHECK_RTL)"
	$(call xcheck_run,$(XCHECK_DIR),$(XCHECK_RTL))
	@grep -E '^(edges|XCHECK)' $(XCHECK_DIR)/xcheck.log
	test "$$(cat $(XCHECK_DIR)/exit_code)" -eq 0
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log
	! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/xcheck.log

# The output register's valid flag loses its reset (the first of its two
# clearing lines, the one in the reset branch), so res_valid must come out unknown
xcheck-fails:
	@test -n "$(XCHECK_RTL)"
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD_DIR)/rtl/
	sed -i "0,/out_valid <= 1'b0;/{/out_valid <= 1'b0;/d}" $(XCHECK_BAD_DIR)/rtl/lme_psum.sv
	test "$$(diff rtl/lme_psum.sv $(XCHECK_BAD_DIR)/rtl/lme_psum.sv | grep -c '^<')" -eq 1
	$(call xcheck_run,$(XCHECK_BAD_DIR),$(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(XCHECK_RTL))))
	@grep -E '^(edges|XCHECK)' $(XCHECK_BAD_DIR)/xcheck.log | head -n 12
	test "$$(cat $(XCHECK_BAD_DIR)/exit_code)" -ne 0
	grep -q 'XCHECK FAIL at .*res_valid is x' $(XCHECK_BAD_DIR)/xcheck.log
	! grep -qx 'XCHECK PASS' $(XCHECK_BAD_DIR)/xcheck.log
