# Scan shift simulation of the routed netlists, and the same run on a tile copy with one flop skipped
# Include from the Makefile, which sets BUILD: make scan-sim-tile scan-sim-engine scan-sim-fails

SCAN_DIR := $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/lme_tile/final.v
SCAN_ENGINE_NETLIST ?= $(BUILD)/lme_engine/final.v
SCAN_TILE_LOG ?= $(BUILD)/lme_tile/logs/stitch.log
SCAN_ENGINE_LOG ?= $(BUILD)/lme_engine/logs/stitch.log
SCAN_ENGINE_MOVE_LOG ?= $(BUILD)/lme_engine/logs/cts.log
SCAN_ENGINE_STITCH_DB ?= $(BUILD)/lme_engine/stitch.odb
SCAN_THREADS := 2
SCAN_SEED ?= 1
SCAN_TIMEOUT_S := 900

SCAN_MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram7_128x64
SCAN_MODELS := $(SCAN_DIR)/cells.v tests/unit/ICGx2_ASAP7_75t_L.sv
SCAN_MACRO_MODELS := $(addprefix tb/macros/,$(addsuffix .sv,$(SCAN_MACROS)))
SCAN_BENCH := tests/scan/scan_chain_checker.sv tests/scan/scan_shift_bench.sv

# Verilator starts every flop at random and checks each chain once it is full.
# Icarus starts them at X and also checks that scan_out stays X that long.
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SCAN_THREADS)
SCAN_VERILATOR_RUN := +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)

.PHONY: scan-sim-tile scan-sim-engine scan-sim-fails

$(SCAN_DIR)/cells.v: tests/scan/cells.tcl flow/common/kit.tcl
	@mkdir -p $(@D)
	@MACROS= SCAN_CELLS=$@ TMPDIR=/tmp yosys -q -c tests/scan/cells.tcl > $(@D)/cells.log 2>&1 \
	  || { tail -n 20 $(@D)/cells.log; rm -f $@; exit 1; }

# Chain table in $(1)/chains.txt: top $(2), netlists $(3), the level's stitch
# log $(4), the block's stitch log $(5) and block count $(6), chains $(7), kit
# macros $(8), the level's clock tree log with its chain tail moves $(9) and
# its stitch checkpoint $(10). A broken chain is written to the table and
# judged by the shift.
define scan_trace
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(3) $(4) $(5) $(9) $(10); do test -f $$file || { echo "SCAN FAIL: no $$file"; exit 1; }; done
	@env MACROS='$(8)' SCAN_TOP=$(2) SCAN_NETLISTS='$(3)' SCAN_LOG=$(4) SCAN_BLOCK_LOG='$(5)' \
	  SCAN_BLOCK_COUNT=$(6) SCAN_CHAINS=$(7) SCAN_TABLE=$(1)/chains.txt \
	  SCAN_MOVE_LOG='$(9)' SCAN_STITCH_DB='$(10)' \
	  openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) tests/scan/trace_chains.tcl > $(1)/trace.log 2>&1; \
	  status=$$?; grep -E '^(chain|scan flops|TRACE)' $(1)/trace.log > $(1)/trace.txt; \
	  if [ $$status -ne 0 ] || grep -q '^TRACE FAIL' $(1)/trace.log || ! test -s $(1)/chains.txt; then \
	    tail -n 20 $(1)/trace.log; echo 'SCAN FAIL: trace'; exit 1; fi
	@grep 'broken' $(1)/trace.txt || true
endef

# Build and shift with simulator $(3) in $(1)/$(3): top $(2), files $(4).
# Writes $(1)/$(3)/shift.log and its exit code.
define scan_shift
	@mkdir -p $(1)/$(3)
	@for file in $(SCAN_MODELS) $(4); do test -f $$file || { echo "SCAN FAIL: no $$file"; exit 1; }; done
	@$(if $(filter verilator,$(3)),$(SCAN_VERILATOR) --top-module $(2) -Mdir $(1)/$(3)/obj -o scan_tb, \
	  iverilog -g2012 -s $(2) -o $(1)/$(3)/scan_tb.vvp) $(SCAN_MODELS) $(4) $(SCAN_BENCH) tests/scan/$(2).sv \
	  > $(1)/$(3)/build.log 2>&1 || { tail -n 30 $(1)/$(3)/build.log; echo 'SCAN FAIL: build'; exit 1; }
	@start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT_S) $(if $(filter verilator,$(3)),$(1)/$(3)/obj/scan_tb $(SCAN_VERILATOR_RUN), \
	    vvp -n $(1)/$(3)/scan_tb.vvp +four_state) +chains=$(1)/chains.txt > $(1)/$(3)/shift.log 2>&1; \
	  echo $$? > $(1)/$(3)/exit_code; \
	  echo "$(3) shift run $$(($$(date +%s) - start)) s" >> $(1)/$(3)/shift.log
endef

# Pass needs exit code 0, SCAN PASS and no FAIL line
define scan_verdict
	@grep -E '^(chain|scan flops|SCAN|$(3) shift run)' $(1)/$(3)/shift.log
	@test "$$(cat $(1)/$(3)/exit_code)" -eq 0
	@grep -qx 'SCAN PASS' $(1)/$(3)/shift.log
	@! grep -q 'FAIL' $(1)/$(3)/shift.log
endef

scan-sim-tile: $(SCAN_DIR)/cells.v
	$(call scan_trace,$(SCAN_DIR)/lme_tile,lme_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_LOG),,0,4,)
	$(call scan_shift,$(SCAN_DIR)/lme_tile,scan_tile_tb,verilator,$(SCAN_TILE_NETLIST))
	$(call scan_verdict,$(SCAN_DIR)/lme_tile,scan_tile_tb,verilator)
	$(call scan_shift,$(SCAN_DIR)/lme_tile,scan_tile_tb,icarus,$(SCAN_TILE_NETLIST))
	$(call scan_verdict,$(SCAN_DIR)/lme_tile,scan_tile_tb,icarus)

# The engine's chains 0 to 31 pass through its tiles, four a tile in index
# order. Icarus would take about half an hour here, so only Verilator runs.
scan_engine_files := $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST)

scan-sim-engine: $(SCAN_DIR)/cells.v
	$(call scan_trace,$(SCAN_DIR)/lme_engine,lme_engine,$(scan_engine_files),$(SCAN_ENGINE_LOG),$(SCAN_TILE_LOG),8,40,$(SCAN_MACROS),$(SCAN_ENGINE_MOVE_LOG),$(SCAN_ENGINE_STITCH_DB))
	$(call scan_shift,$(SCAN_DIR)/lme_engine,scan_engine_tb,verilator,$(scan_engine_files) $(SCAN_MACRO_MODELS))
	$(call scan_verdict,$(SCAN_DIR)/lme_engine,scan_engine_tb,verilator)

# One tile flop skipped: the trace and the shift must both fail that chain, and only that chain
SCAN_BROKEN_DIR := $(BUILD)/scan_broken
scan_broken_netlist := $(SCAN_BROKEN_DIR)/netlist/lme_tile.v

define scan_broken_verdict
	@grep -E '^(chain|scan flops|SCAN)' $(1)/$(2)/shift.log
	test "$$(cat $(1)/$(2)/exit_code)" -ne 0
	grep -qx 'SCAN FAIL' $(1)/$(2)/shift.log
	test "$$(grep -c '^chain.*wrong from cycle.*FAIL$$' $(1)/$(2)/shift.log)" -eq 1
	test "$$(grep -c '^chain.*pass$$' $(1)/$(2)/shift.log)" -eq 3
endef

scan-sim-fails: $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_BROKEN_DIR)
	@mkdir -p $(dir $(scan_broken_netlist))
	tclsh tests/scan/skip_flop.tcl $(SCAN_TILE_NETLIST) $(scan_broken_netlist)
	test "$$(diff $(SCAN_TILE_NETLIST) $(scan_broken_netlist) | grep -c '^<')" -eq 1
	$(call scan_trace,$(SCAN_BROKEN_DIR)/lme_tile,lme_tile,$(scan_broken_netlist),$(SCAN_TILE_LOG),,0,4,)
	test "$$(grep -c 'broken' $(SCAN_BROKEN_DIR)/lme_tile/trace.txt)" -eq 1
	$(call scan_shift,$(SCAN_BROKEN_DIR)/lme_tile,scan_tile_tb,verilator,$(scan_broken_netlist))
	$(call scan_broken_verdict,$(SCAN_BROKEN_DIR)/lme_tile,verilator)
	$(call scan_shift,$(SCAN_BROKEN_DIR)/lme_tile,scan_tile_tb,icarus,$(scan_broken_netlist))
	$(call scan_broken_verdict,$(SCAN_BROKEN_DIR)/lme_tile,icarus)
