# Naritel-LME: flow stages for the tile (lme_tile) and the engine (lme_engine)
#
# Each stage writes a checkpoint under build/LEVEL/ and reruns only when the
# content of its inputs changes: a stage depends on a stamp file that holds the
# hash of its inputs and settings, and the stamp is rewritten only when that
# hash differs.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD := build
THREADS ?= 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys
SIGNOFF := signoff

.DEFAULT_GOAL := all

export FLOW_HOME THREADS
export BUILD_ROOT := $(BUILD)
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

-include tb/bench.mk
-include tests/scan/scan.mk
-include scripts/checks.mk

COMMON_TCL := flow/common/kit.tcl flow/common/open.tcl

# RTL lists come from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Tile
lme_tile_rtl := $(call design_files,lme_tile)
lme_tile_sdc := constraints/lme_tile/clocks_func.sdc constraints/lme_tile/boundary.sdc \
  constraints/lme_tile/ports_func.sdc
lme_tile_env := DESIGN=lme_tile BUILD_DIR=$(BUILD)/lme_tile MACROS='' BLOCKS='' \
  CELL_ESTIMATE=22000 ABC_DELAY_PS=650 KEEP_REGISTERS=0 FLOW_SDC='$(lme_tile_sdc)' \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 PLACE_DENSITY=0.62 \
  REPAIR_MOVES=unbuffer,sizeup,swap,buffer SETUP_MARGIN=50 \
  CHAIN_CLOCKS='clk clk clk clk' PLACE_INPUT=guide INPUT_BUFFER=HB4xp67_ASAP7_75t_L PLACE_INFLATION=

# Engine
lme_engine_blocks := lme_tile
lme_engine_macros := fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram7_128x64
lme_engine_rtl := $(call design_files,lme_engine)
lme_engine_sdc := constraints/lme_engine/clocks_func.sdc constraints/lme_engine/boundary.sdc \
  constraints/lme_engine/ports_func.sdc constraints/lme_engine/crossings.sdc
lme_engine_views = $(tile_views) $(BUILD)/lme_tile/views/lme_tile.lef
lme_engine_env := DESIGN=lme_engine BUILD_DIR=$(BUILD)/lme_engine \
  MACROS='$(lme_engine_macros)' BLOCKS='$(lme_engine_blocks)' \
  CELL_ESTIMATE=16000 ABC_DELAY_PS=650 KEEP_REGISTERS=1 FLOW_SDC='$(lme_engine_sdc)' \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.62 \
  REPAIR_MOVES=unbuffer,sizeup,swap,buffer SETUP_MARGIN=50 \
  CHAIN_CLOCKS='clk clk clk clk clk clk clk reg_clk' PLACE_INPUT=guide INPUT_BUFFER=BUFx2_ASAP7_75t_L PLACE_INFLATION=1.5

# Stage helpers: hash the inputs into a stamp, run a stage with its level's settings
stamp = STAMP_SETTINGS="$($*_env)" scripts/stamp.sh $@ $(filter-out FORCE,$^)
run_openroad = mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports && \
  if ! env $($*_env) $(OPENROAD) $(1) > $(BUILD)/$*/logs/$(2).log 2>&1; then \
    tail -n 30 $(BUILD)/$*/logs/$(2).log; exit 1; fi

.PHONY: FORCE
FORCE:

# Synthesis
$(BUILD)/%/stamps/synth: FORCE designs/%.json $$($$*_rtl) flow/synth.tcl flow/common/kit.tcl
	@$(stamp)

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(@D)/logs $(@D)/reports
	@if ! env $($*_env) RTL_FILES='$($*_rtl)' $(YOSYS) -c flow/synth.tcl > $(@D)/logs/synth.log 2>&1; then \
	  tail -n 30 $(@D)/logs/synth.log; exit 1; fi
	@grep -m1 'cells$$' $(@D)/reports/synth_stat.txt | sed 's/^ */$*: synthesized /'

# Floorplan and pins
$(BUILD)/%/stamps/floorplan: FORCE $(BUILD)/%/synth.v $$($$*_views) flow/%/floorplan.tcl flow/%/plan.tcl $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan
	@$(call run_openroad,flow/$*/floorplan.tcl,floorplan)
	@grep -E '^(synthesized|die|standard cells|M6 bands)' $(BUILD)/$*/logs/floorplan.log

$(BUILD)/%/stamps/pins: FORCE $(BUILD)/%/floorplan.odb flow/%/pins.tcl flow/%/plan.tcl $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/pins.odb: $(BUILD)/%/stamps/pins
	@$(call run_openroad,flow/$*/pins.tcl,pins)

# Macros (engine only)
$(BUILD)/%/stamps/macros: FORCE $(BUILD)/%/pins.odb flow/%/macros.tcl flow/%/plan.tcl $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/macros.odb: $(BUILD)/%/stamps/macros
	@$(call run_openroad,flow/$*/macros.tcl,macros)

# Power grid, from the pins at the tile and from the macros at the engine
pdn_input_lme_tile := pins.odb
pdn_input_lme_engine := macros.odb

$(BUILD)/%/stamps/pdn: FORCE $(BUILD)/%/$$(pdn_input_$$*) flow/%/pdn.tcl flow/%/plan.tcl $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/pdn.odb: $(BUILD)/%/stamps/pdn
	@$(call run_openroad,flow/$*/pdn.tcl,pdn)

# Scan swap
$(BUILD)/%/stamps/scan: FORCE $(BUILD)/%/pdn.odb flow/scan_swap.tcl $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/scan.odb: $(BUILD)/%/stamps/scan
	@$(call run_openroad,flow/scan_swap.tcl,scan)
	@grep '^scan' $(@D)/logs/scan.log

# Placement guidance
guide_inputs_lme_engine = $(lme_engine_sdc) $(lme_engine_views)
$(BUILD)/%/stamps/guide: FORCE $(BUILD)/%/scan.odb flow/%/guide.tcl flow/%/plan.tcl $(COMMON_TCL) $$(guide_inputs_$$*)
	@$(stamp)

$(BUILD)/%/guide.odb: $(BUILD)/%/stamps/guide
	@$(call run_openroad,flow/$*/guide.tcl,guide)
	@grep '^band' $(@D)/logs/guide.log

# Global placement, from the guided database
place_input_lme_tile := guide.odb
place_input_lme_engine := guide.odb

$(BUILD)/%/stamps/global: FORCE $(BUILD)/%/$$(place_input_$$*) flow/global_place.tcl $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/global.odb: $(BUILD)/%/stamps/global
	@$(call run_openroad,flow/global_place.tcl,global)

# Scan chains by placement
$(BUILD)/%/stamps/stitch: FORCE $(BUILD)/%/global.odb flow/scan_stitch.tcl $$($$*_sdc) $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/stitch.odb: $(BUILD)/%/stamps/stitch
	@$(call run_openroad,flow/scan_stitch.tcl,stitch)
	@grep '^scan chain' $(@D)/logs/stitch.log

# Port buffers and repair
$(BUILD)/%/stamps/resize: FORCE $(BUILD)/%/stitch.odb flow/resize.tcl $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/resize.odb: $(BUILD)/%/stamps/resize
	@$(call run_openroad,flow/resize.tcl,resize)
	@grep -E '^(worst slack|tns)' $(@D)/logs/resize.log

# Detailed placement: the engine releases its guided cells first
detail_script_lme_tile := flow/detail_place.tcl
detail_script_lme_engine := flow/lme_engine/detail_place.tcl

$(BUILD)/%/stamps/detail: FORCE $(BUILD)/%/resize.odb $$(detail_script_$$*) $$($$*_sdc) $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/detail.odb: $(BUILD)/%/stamps/detail
	@$(call run_openroad,$(detail_script_$*),detail)

# Placed timing report
$(BUILD)/%/stamps/report: FORCE $(BUILD)/%/detail.odb flow/report_place.tcl flow/common/picture.tcl $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(stamp)

$(BUILD)/%/reports/place.summary: $(BUILD)/%/stamps/report
	@$(call run_openroad,flow/report_place.tcl,report)
	@cat $@

# Back end: clock tree, repair at SS and FF, routing, fill and the final
# database. These settings reach only the stages below, so changing them
# leaves synthesis and placement alone. Routing runs on its own thread count.
ROUTE_THREADS ?= 8
backend_env := CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L CTS_BUFFERS=BUFx12f_ASAP7_75t_L \
  ROUTE_SETUP_MARGIN=20 HOLD_MARGIN=5 ROUTE_THREADS=$(ROUTE_THREADS)
backend_stamp = STAMP_SETTINGS="$($*_env) $(or $(backend_settings_$*),$(backend_env))" scripts/stamp.sh $@ $(filter-out FORCE,$^)
run_backend = mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports && \
  if ! env $($*_env) $(backend_env) $(backend_run_$*) $(3) $(OPENROAD) $(1) > $(BUILD)/$*/logs/$(2).log 2>&1; then \
    tail -n 30 $(BUILD)/$*/logs/$(2).log; exit 1; fi

# The engine's stamps leave out the routing thread count, which it takes from
# ENGINE_ROUTE_THREADS, so that its detailed routing alone can take more
# threads without touching the tile's stamps. Its clock tree, repair, global
# route and final stage have scripts of their own.
# The engine's detailed route alone takes ENGINE_DETAIL_THREADS (run 26 on
# 14), and its other stages ENGINE_ROUTE_THREADS.
ENGINE_ROUTE_THREADS ?= $(ROUTE_THREADS)
ENGINE_DETAIL_THREADS ?= 14
backend_settings_lme_engine := $(filter-out ROUTE_THREADS=%,$(backend_env))
backend_run_lme_engine = ROUTE_THREADS=$(ENGINE_ROUTE_THREADS)
route_threads_lme_engine = ROUTE_THREADS=$(ENGINE_DETAIL_THREADS)
cts_script_lme_tile := flow/cts.tcl
cts_script_lme_engine := flow/lme_engine/cts.tcl flow/lme_engine/scan_enable.tcl flow/lme_engine/balance.tcl \
  flow/lme_engine/leaves.tcl flow/lme_engine/chain_tails.tcl
repair_script_lme_tile := flow/repair.tcl
repair_script_lme_engine := flow/lme_engine/repair.tcl flow/lme_engine/scan_enable.tcl flow/lme_engine/hold_place.tcl
global_route_script_lme_tile := flow/global_route.tcl
global_route_script_lme_engine := flow/lme_engine/global_route.tcl flow/lme_engine/grt_layers.tcl \
  flow/lme_engine/scan_enable.tcl flow/lme_engine/congestion.tcl flow/lme_engine/route_repair.tcl \
  flow/lme_engine/incremental.tcl flow/lme_engine/scan_hold.tcl
final_script_lme_tile := flow/final.tcl
final_script_lme_engine := flow/lme_engine/final.tcl flow/lme_engine/scan_enable.tcl

$(BUILD)/%/stamps/cts: FORCE $(BUILD)/%/detail.odb $$(cts_script_$$*) $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(backend_stamp)

$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts
	@$(call run_backend,$(firstword $(cts_script_$*)),cts)
	@grep -E '^(worst slack|clk )' $(@D)/logs/cts.log

$(BUILD)/%/stamps/repair: FORCE $(BUILD)/%/cts.odb $$(repair_script_$$*) $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(backend_stamp)

$(BUILD)/%/repair.odb: $(BUILD)/%/stamps/repair
	@$(call run_backend,$(firstword $(repair_script_$*)),repair)
	@grep -E '^(worst slack|tns)' $(@D)/logs/repair.log

$(BUILD)/%/stamps/global_route: FORCE $(BUILD)/%/repair.odb $$(global_route_script_$$*) $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(backend_stamp)

$(BUILD)/%/global_route.odb: $(BUILD)/%/stamps/global_route
	@$(call run_backend,$(firstword $(global_route_script_$*)),global_route)
	@grep -E '^(global route:|route repair:|worst slack|tns)|Total' $(@D)/logs/global_route.log

# Detailed route. The engine's detailed route writes droute.odb, and its
# route.odb, which fill reads, comes from the timing ECO on it (make
# engine-eco): a repair at the extracted parasitics, an incremental global
# route of the nets that the repair touched, with their wires taken off, and
# a detailed route that routes those nets and keeps every other wire. Both
# route in detail, so they take the detailed route's threads.
route_input_lme_tile := global_route.odb
route_input_lme_engine := droute.odb
route_script_lme_tile := flow/detail_route.tcl
# ENGINE_ECO=0 takes the detailed route to fill as it is, without the ECO,
# whose own detailed route has not yet ended on the engine (runs/engine_run36.rst).
ENGINE_ECO ?= 1
route_script_lme_engine := $(if $(filter 0,$(ENGINE_ECO)),flow/lme_engine/no_eco.tcl, \
  flow/lme_engine/eco.tcl flow/lme_engine/eco_extract.tcl flow/lme_engine/incremental.tcl flow/lme_engine/eco_slew.tcl \
  flow/lme_engine/eco_check.tcl \
  flow/lme_engine/grt_layers.tcl \
  flow/lme_engine/scan_enable.tcl flow/lme_engine/scan_hold.tcl \
  $(lme_engine_sdc) $(lme_engine_views))
route_grep_lme_tile := 'Number of violations|antenna'
route_grep_lme_engine := '^(eco:|worst slack|tns)|Number of violations'

$(BUILD)/%/stamps/droute: FORCE $(BUILD)/%/global_route.odb flow/lme_engine/detail_route.tcl $(COMMON_TCL)
	@$(backend_stamp)

$(BUILD)/%/droute.odb: $(BUILD)/%/stamps/droute
	@$(call run_backend,flow/lme_engine/detail_route.tcl,droute,$(route_threads_$*))
	@grep -E 'Number of violations|antenna' $(@D)/logs/droute.log | tail -n 3

$(BUILD)/%/stamps/route: FORCE $(BUILD)/%/$$(route_input_$$*) $$(route_script_$$*) $(COMMON_TCL)
	@$(backend_stamp)

# The engine's ECO reads parasitics extracted in a session before its own
route_extract_lme_engine := $(if $(filter 0,$(ENGINE_ECO)),,flow/lme_engine/eco_extract.tcl)

# The engine's ECO ends its session with status 3 where its detailed route
# stops with DRT-1231, having added the nets that the stop names to
# reports/eco_stopped_nets.txt; the stage then runs again from droute.odb,
# at most ECO_ATTEMPTS times in all. Each attempt's log is kept.
ECO_ATTEMPTS ?= 4
$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route
	@$(if $(route_extract_$*),$(call run_backend,$(route_extract_$*),route_extract,$(route_threads_$*)))
	@$(if $(filter lme_engine,$*),$(eco_attempts),$(call run_backend,$(firstword $(route_script_$*)),route,$(route_threads_$*)))
	@grep -E $(route_grep_$*) $(@D)/logs/route.log | tail -n 12

eco_attempts = mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports && \
  rm -f $(BUILD)/$*/reports/eco_stopped_nets.txt $(BUILD)/$*/logs/route_attempt*.log && \
  attempt=1; while :; do \
    env $($*_env) $(backend_env) $(backend_run_$*) $(route_threads_$*) $(OPENROAD) $(firstword $(route_script_$*)) \
      > $(BUILD)/$*/logs/route.log 2>&1; status=$$?; \
    cp $(BUILD)/$*/logs/route.log $(BUILD)/$*/logs/route_attempt$$attempt.log; \
    if [ $$status -eq 0 ]; then break; fi; \
    if [ $$status -ne 3 ] || [ $$attempt -ge $(ECO_ATTEMPTS) ]; then \
      tail -n 30 $(BUILD)/$*/logs/route.log; echo "eco: attempt $$attempt ended with status $$status" >&2; exit 1; fi; \
    grep '^eco: detailed route stopped' $(BUILD)/$*/logs/route.log; \
    attempt=$$((attempt + 1)); \
  done

$(BUILD)/%/stamps/fill: FORCE $(BUILD)/%/route.odb flow/fill.tcl $(COMMON_TCL)
	@$(backend_stamp)

$(BUILD)/%/fill.odb: $(BUILD)/%/stamps/fill
	@$(call run_backend,flow/fill.tcl,fill)

$(BUILD)/%/stamps/final: FORCE $(BUILD)/%/fill.odb $$(final_script_$$*) $$($$*_sdc) $$($$*_views) $(COMMON_TCL)
	@$(backend_stamp)

$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final
	@$(call run_backend,$(firstword $(final_script_$*)),final)
	@cat $(@D)/reports/final.summary

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# Layout picture of a routed level, copied by hand into runs/ for its record
$(BUILD)/%/reports/layout.png: $(BUILD)/%/final.odb scripts/layout_picture.tcl
	@if ! PICTURE_DB=$< PICTURE_FILE=$@ $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1; then \
	  tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; fi
	@test -f $@

.PHONY: tile-picture engine-picture
tile-picture: $(BUILD)/lme_tile/reports/layout.png
engine-picture: $(BUILD)/lme_engine/reports/layout.png

# Broadcast and code paths: routed length against cell distance, at global route
long_nets_inputs := scripts/long_nets.tcl $(lme_engine_sdc) $(lme_engine_views) $(COMMON_TCL)
$(BUILD)/lme_engine/reports/long_nets_global_route.txt: $(BUILD)/lme_engine/global_route.odb $(long_nets_inputs)
	@env $(lme_engine_env) LONG_NETS_DB=$< LONG_NETS_PARASITICS=global_route LONG_NETS_OUT=$@ \
	  $(OPENROAD) scripts/long_nets.tcl > $(BUILD)/lme_engine/logs/long_nets.log 2>&1 || \
	  { tail -n 20 $(BUILD)/lme_engine/logs/long_nets.log; exit 1; }
	@sed -n '1,/^$$/p' $@
engine-long-nets: $(BUILD)/lme_engine/reports/long_nets_global_route.txt

# GDS: KLayout streams the DEF with the platform's layer map and merges the
# cells' layouts. The technology file names its LEFs relative to the DEF's
# folder, so a copy is written next to the DEF for each level.
kit_dir := $(FLOW_HOME)/platforms/asap7
kit_lefs := $(kit_dir)/lef/asap7_tech_1x_201209.lef $(kit_dir)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(kit_dir)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
kit_gds := $(kit_dir)/gds/asap7sc7p5t_28_L_220121a.gds $(kit_dir)/gds/asap7sc7p5t_28_SL_220121a.gds

#
# The engine's GDS takes the tile's layout from a copy of the tile's GDS that
# holds the tile's own cell alone. The SRAMs have no layout in the kit and
# stay empty cells.
gds_lefs_lme_engine = $(foreach macro,$(lme_engine_macros),$(kit_dir)/lef/$(macro).lef) $(BUILD)/lme_tile/views/lme_tile.lef
gds_inputs_lme_engine := $(BUILD)/lme_engine/tile_cell.gds
gds_allow_empty_lme_engine := fakeram.*

$(BUILD)/lme_engine/tile_cell.gds: $(BUILD)/lme_tile/final.gds flow/lme_engine/tile_cell.py
	@mkdir -p $(@D)/logs
	@if ! klayout -zz -rd in_file=$< -rd out_file=$@ -r flow/lme_engine/tile_cell.py > $(@D)/logs/tile_cell.log 2>&1; then \
	  tail -n 30 $(@D)/logs/tile_cell.log; rm -f $@; exit 1; fi

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $$(gds_inputs_$$*)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit_dir)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(kit_lefs) $(gds_lefs_$*) --reference-dir $(@D)
	@if ! GDS_ALLOW_EMPTY='$(gds_allow_empty_$*)' klayout -zz -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(kit_gds) $(gds_inputs_$*)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(@D)/logs/gds.log 2>&1; then tail -n 30 $(@D)/logs/gds.log; rm -f $@; exit 1; fi
	@if grep -E '^\[(ERROR|WARNING)\]' $(@D)/logs/gds.log | grep -v 'Matches GDS_ALLOW_EMPTY'; then rm -f $@; exit 1; fi

# Tile views for the top, one corner per session, from the routed tile with its
# extracted parasitics. TILE_VIEW_SOURCE=detail writes them from the placed
# tile instead, so that CI can take the top to its floorplan without routing.
TILE_VIEW_SOURCE ?= final
tile_view_inputs_detail := $(BUILD)/lme_tile/detail.odb
tile_view_inputs_final := $(BUILD)/lme_tile/final.odb $(BUILD)/lme_tile/final.spef
tile_views := $(BUILD)/lme_tile/views/lme_tile_SS.lib $(BUILD)/lme_tile/views/lme_tile_TT.lib \
  $(BUILD)/lme_tile/views/lme_tile_FF.lib

$(BUILD)/lme_tile/stamps/views: FORCE $(tile_view_inputs_$(TILE_VIEW_SOURCE)) flow/lme_tile/views.tcl flow/lme_tile/plan.tcl \
    constraints/lme_tile/clocks_func.sdc constraints/lme_tile/ports_func.sdc $(COMMON_TCL)
	@STAMP_SETTINGS="$(lme_tile_env) VIEW_SOURCE=$(TILE_VIEW_SOURCE)" scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/lme_tile/views/lme_tile_%.lib: $(BUILD)/lme_tile/stamps/views
	@mkdir -p $(@D) $(BUILD)/lme_tile/logs
	@if ! env $(lme_tile_env) VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=$* $(OPENROAD) flow/lme_tile/views.tcl \
	  > $(BUILD)/lme_tile/logs/views_$*.log 2>&1; then \
	  tail -n 30 $(BUILD)/lme_tile/logs/views_$*.log; exit 1; fi

$(BUILD)/lme_tile/views/lme_tile.lef: $(BUILD)/lme_tile/views/lme_tile_SS.lib

# Engine views for integration, one corner per session, from the routed engine
# with its extracted parasitics: LEF abstract, Liberty at SS, TT and FF, the
# netlist, the parasitics and the SDC of each mode
engine_views := $(BUILD)/lme_engine/views/lme_engine_SS.lib $(BUILD)/lme_engine/views/lme_engine_TT.lib \
  $(BUILD)/lme_engine/views/lme_engine_FF.lib $(BUILD)/lme_engine/views/lme_engine.lef \
  $(BUILD)/lme_engine/views/lme_engine_func.sdc $(BUILD)/lme_engine/views/lme_engine_shift.sdc \
  $(BUILD)/lme_engine/views/lme_engine.v $(BUILD)/lme_engine/views/lme_engine.spef

$(BUILD)/lme_engine/views/lme_engine_%.lib: $(BUILD)/lme_engine/final.odb $(BUILD)/lme_engine/final.spef \
    flow/lme_engine/views.tcl constraints/lme_engine/clocks_func.sdc constraints/lme_engine/ports_func.sdc \
    constraints/lme_engine/crossings.sdc $(lme_engine_views) $(COMMON_TCL)
	@mkdir -p $(@D) $(BUILD)/lme_engine/logs
	@if ! env $(lme_engine_env) VIEW_CORNER=$* $(OPENROAD) flow/lme_engine/views.tcl \
	  > $(BUILD)/lme_engine/logs/views_$*.log 2>&1; then \
	  tail -n 30 $(BUILD)/lme_engine/logs/views_$*.log; exit 1; fi

$(BUILD)/lme_engine/views/lme_engine.lef $(BUILD)/lme_engine/views/lme_engine_func.sdc: $(BUILD)/lme_engine/views/lme_engine_SS.lib
	@test -f $@

$(BUILD)/lme_engine/views/lme_engine_shift.sdc: $(BUILD)/lme_engine/final.odb $(BUILD)/lme_engine/final.spef \
    flow/lme_engine/views.tcl constraints/lme_engine/clocks_shift.sdc constraints/lme_engine/ports_shift.sdc \
    constraints/lme_engine/crossings_shift.sdc $(lme_engine_views) $(COMMON_TCL)
	@mkdir -p $(@D) $(BUILD)/lme_engine/logs
	@if ! env $(lme_engine_env) VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/lme_engine/views.tcl \
	  > $(BUILD)/lme_engine/logs/views_shift.log 2>&1; then \
	  tail -n 30 $(BUILD)/lme_engine/logs/views_shift.log; exit 1; fi

$(BUILD)/lme_engine/views/lme_engine.v: $(BUILD)/lme_engine/final.v
	@mkdir -p $(@D)
	@cp $< $@

$(BUILD)/lme_engine/views/lme_engine.spef: $(BUILD)/lme_engine/final.spef
	@mkdir -p $(@D)
	@cp $< $@

# Hand-off to chip integration
#
# Each level's views are copied from build/ into build/handoff/LEVEL/ with a
# manifest, and then read back: OpenROAD reads the abstract with the kit's
# technology LEF and the Liberty files, and OpenSTA times the Liberty model
# as a black box against the level's own port budgets at each corner. Give
# HANDOFF_RUN the number of the run in runs/runs.csv that built the views.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= unnumbered
corners := SS TT FF

handoff_files_lme_tile := $(BUILD)/lme_tile/views/lme_tile.lef $(tile_views)
handoff_files_lme_engine := $(BUILD)/lme_engine/final.gds $(engine_views)

# A placed level's model was written with ideal clocks, a routed one's with its tree
handoff_clocks_lme_tile := $(if $(filter detail,$(TILE_VIEW_SOURCE)),ideal,propagated)
handoff_clocks_lme_engine := propagated
handoff_source_lme_tile := $(TILE_VIEW_SOURCE).odb
handoff_source_lme_engine := final.odb

# Read-back of level $(1) from folder $(2) into its logs; the LEF and Liberty
# file names may be given as $(3) and $(4)
readback_lef = $(or $(3),$(2)/$(1).lef)
readback_libs = $(or $(4),$(foreach corner,$(corners),$(2)/$(1)_$(corner).lib))
define readback
	@status=0; \
	env MACROS= READBACK_LEVEL=$(1) READBACK_LEF=$(readback_lef) READBACK_LIBS='$(readback_libs)' \
	  $(OPENROAD) scripts/readback_abstract.tcl > $(2)/readback_abstract.log 2>&1 || status=1; \
	grep -qx 'READBACK PASS abstract $(1)' $(2)/readback_abstract.log || status=1; \
	grep -E '^(macro|supply|pins|signal|blockages|liberty|READBACK)' $(2)/readback_abstract.log; \
	for corner in $(corners); do \
	  env READBACK_LEVEL=$(1) READBACK_CORNER=$$corner READBACK_CLOCKS=$(handoff_clocks_$(1)) \
	    READBACK_LIB=$(or $(4),$(2)/$(1)_$$corner.lib) READBACK_OUT=$(2) \
	    sta -no_init -no_splash -exit -threads $(THREADS) scripts/readback_timing.tcl \
	    > $(2)/readback_timing_$$corner.log 2>&1 || status=1; \
	  grep -q '^READBACK PASS timing $(1) '$$corner $(2)/readback_timing_$$corner.log || status=1; \
	  grep -E '^(corner|'$$corner' |READBACK)' $(2)/readback_timing_$$corner.log; \
	done; \
	if grep -E '^(Error|\[ERROR)' $(2)/readback_*.log; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "READBACK PASS $(1)"; else echo "READBACK FAIL $(1)"; fi; \
	exit $$status
endef

.PHONY: handoff handoff-lme_tile handoff-lme_engine handoff-fails
handoff: handoff-lme_tile handoff-lme_engine
	@cat $(HANDOFF)/lme_engine/manifest.csv > $(HANDOFF)/manifest.csv
	@tail -n +2 $(HANDOFF)/lme_tile/manifest.csv >> $(HANDOFF)/manifest.csv
	@echo "manifest: $(HANDOFF)/manifest.csv"

handoff-lme_tile handoff-lme_engine: handoff-%: $$(handoff_files_$$*) scripts/handoff_manifest.py \
    scripts/readback_abstract.tcl scripts/readback_timing.tcl
	@rm -rf $(HANDOFF)/$*
	@mkdir -p $(HANDOFF)/$*
	@python3 scripts/handoff_manifest.py --level $* --run '$(HANDOFF_RUN)' --source $(handoff_source_$*) \
	  --out $(HANDOFF)/$* $(handoff_files_$*)
	$(call readback,$*,$(HANDOFF)/$*)

# Each read-back once on a bad input: a Liberty model cut off at a third of
# its length, and an abstract with the level's macro taken out. The target
# passes only when every read-back fails with its own message.
HANDOFF_FAILS_LEVEL ?= lme_tile
handoff_fails := $(HANDOFF)/fails

handoff-fails: handoff-$(HANDOFF_FAILS_LEVEL)
	@rm -rf $(handoff_fails)
	@mkdir -p $(handoff_fails)/truncated $(handoff_fails)/no_macro
	@good=$(HANDOFF)/$(HANDOFF_FAILS_LEVEL); level=$(HANDOFF_FAILS_LEVEL); \
	head -c $$(($$(stat -c %s $$good/$${level}_SS.lib) / 3)) $$good/$${level}_SS.lib > $(handoff_fails)/truncated/$${level}_SS.lib; \
	sed "/^MACRO $$level\$$/,/^END $$level\$$/d" $$good/$$level.lef > $(handoff_fails)/no_macro/$$level.lef
	@-$(call readback,$(HANDOFF_FAILS_LEVEL),$(handoff_fails)/truncated,$(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL).lef,$(handoff_fails)/truncated/$(HANDOFF_FAILS_LEVEL)_SS.lib)
	@-$(call readback,$(HANDOFF_FAILS_LEVEL),$(handoff_fails)/no_macro,,$(HANDOFF)/$(HANDOFF_FAILS_LEVEL)/$(HANDOFF_FAILS_LEVEL)_SS.lib)
	@status=0; \
	grep -q '^READBACK FAIL abstract: read_liberty' $(handoff_fails)/truncated/readback_abstract.log || status=1; \
	grep -q '^READBACK FAIL timing: .* gives no cell' $(handoff_fails)/truncated/readback_timing_SS.log || status=1; \
	grep -q '^READBACK FAIL abstract: .* holds no macro' $(handoff_fails)/no_macro/readback_abstract.log || status=1; \
	if [ $$status -eq 0 ]; then echo "CHECK PASS handoff-fails: each read-back failed on its bad input"; \
	else echo "CHECK FAIL handoff-fails: a read-back passed a bad input or failed for another reason"; fi; \
	exit $$status

# Own checks of the placed levels: floorplan targets, scan chains and SLVT share
check_env = $($*_env) CHECK_DB=$(BUILD)/$*/detail.odb CHECK_START_DB=$(BUILD)/$*/scan.odb
chains_lme_tile := 4
chains_lme_engine := 40

$(BUILD)/%/reports/checks.txt: $(BUILD)/%/detail.odb $(BUILD)/%/scan.odb scripts/check_lib.tcl \
    scripts/check_floorplan_%.tcl scripts/check_chains.tcl scripts/check_vt.tcl FORCE
	@mkdir -p $(@D)
	@status=0; \
	for script in check_floorplan_$* check_chains check_vt; do \
	  env $(check_env) CHECK_CHAINS=$(chains_$*) $(OPENROAD) scripts/$$script.tcl 2>&1 | \
	    grep -E '^(PASS|FAIL|CHECK|Error|cells by|placed)' || status=1; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done > $@; \
	cat $@; exit $$status

# Engine floorplan check on the power grid's database, before placement
$(BUILD)/lme_engine/reports/floorplan_check.txt: $(BUILD)/lme_engine/pdn.odb scripts/check_lib.tcl \
    scripts/check_floorplan_lme_engine.tcl FORCE
	@mkdir -p $(@D)
	@env $(lme_engine_env) CHECK_DB=$< $(OPENROAD) scripts/check_floorplan_lme_engine.tcl > $@.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|CHECK|Error)' $@.log > $@; cat $@; \
	test $$status -eq 0 && grep -q '^CHECK PASS' $@

# Engine grid's static drop before placement, with the tiles' and SRAMs'
# power at their pins and the top's cells spread over the tap cells
$(BUILD)/lme_engine/reports/grid_ir.txt: $(BUILD)/lme_engine/pdn.odb flow/lme_engine/grid_ir.tcl flow/lme_engine/drop.tcl \
    flow/lme_engine/plan.tcl
	@mkdir -p $(@D) $(BUILD)/lme_engine/logs
	@if ! env $(lme_engine_env) $(OPENROAD) flow/lme_engine/grid_ir.tcl > $(BUILD)/lme_engine/logs/grid_ir.log 2>&1; then \
	  tail -n 30 $(BUILD)/lme_engine/logs/grid_ir.log; cat $@ 2>/dev/null; rm -f $@; exit 1; fi
	@cat $@

# Engine grid's static drop on a placed database (placed_ir.tcl): the grid of
# pdn.tcl as it stands, built again on PLACED_IR_DB and loaded from the power
# file of a sign-off run. It judges a grid change before a rebuild from the
# grid stage, and builds nothing that it reads.
PLACED_IR_DB ?= $(BUILD)/lme_engine/global_route.odb
PLACED_IR_POWER ?= $(BUILD)/signoff/lme_engine/power/instances.tsv
PLACED_IR_OUT ?= $(BUILD)/lme_engine/placed_ir
.PHONY: engine-placed-ir
engine-placed-ir:
	@mkdir -p $(PLACED_IR_OUT)
	@rm -f $(PLACED_IR_OUT)/placed_ir.txt
	@if ! env $(lme_engine_env) PLACED_IR_DB=$(PLACED_IR_DB) PLACED_IR_POWER=$(PLACED_IR_POWER) \
	    PLACED_IR_OUT=$(PLACED_IR_OUT) $(OPENROAD) flow/lme_engine/placed_ir.tcl > $(PLACED_IR_OUT)/placed_ir.log 2>&1; then \
	  tail -n 30 $(PLACED_IR_OUT)/placed_ir.log; cat $(PLACED_IR_OUT)/placed_ir.txt 2>/dev/null; exit 1; fi
	@grep '^loads' $(PLACED_IR_OUT)/placed_ir.log
	@cat $(PLACED_IR_OUT)/placed_ir.txt

# Sign-off's early checks: the tile on its placed database, the engine on its
# floorplan with the scan flops in, against the tile's views. The shift mode
# holds the scan flops' selects, which the synthesized netlist does not have yet.
.PHONY: tile-early engine-early
tile-early: $(BUILD)/lme_tile/detail.odb
	$(SIGNOFF) run signoff/lme_tile.toml --early $< --out $(BUILD)/signoff/lme_tile.early

engine-early: $(BUILD)/lme_engine/scan.odb
	$(SIGNOFF) run signoff/lme_engine.toml --early $< --out $(BUILD)/signoff/lme_engine.early

# Continuous integration
#
# Sign-off's quick groups, mutants and coverage at both levels, the ROWS = 6 bench, the
# unit tests, the engine ECO's slew repair and driver check on a small case (with its bad
# input) and the model's self-test run beside the tile's flow through detailed placement
# (its own checks and early sign-off after it) and the engine's synthesis,
# floorplan check and early sign-off on its floorplan. Every part writes its log to
# build/ci/PART.log and its time to build/ci/times.txt, and any failure fails
# the whole run.
CI_DIR := $(BUILD)/ci
CI_JOBS := 8
SIGNOFF_CORES := 4
ci_groups := lock,design,bench,mutants,coverage
ci_parts := ci-tile-signoff ci-engine-signoff ci-rows6 ci-model ci-unit ci-eco ci-tile-place ci-tile-check \
  ci-tile-early ci-tile-views ci-engine-synth ci-engine-floorplan ci-engine-early

ci_part = start=$$(date +%s); \
  if $(2) > $(CI_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
  printf '%-20s %-4s %5d s\n' $(1) $$result $$(($$(date +%s) - start)) | tee -a $(CI_DIR)/times.txt; \
  test $$result = pass
ci_make := $(MAKE) --no-print-directory THREADS=$(THREADS)

.PHONY: ci $(ci_parts)
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j$(CI_JOBS) $(ci_parts); status=$$?; \
	printf '%-20s %-4s %5d s\n' all $$(test $$status -eq 0 && echo pass || echo FAIL) $$(($$(date +%s) - start)) \
	  | tee -a $(CI_DIR)/times.txt; \
	exit $$status

ci-tile-signoff:
	@$(call ci_part,$@,$(SIGNOFF) run signoff/lme_tile.toml --only $(ci_groups) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile)

ci-engine-signoff:
	@$(call ci_part,$@,$(SIGNOFF) run signoff/lme_engine.toml --only $(ci_groups) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_engine)

ci-rows6:
	@$(call ci_part,$@,$(ci_make) bench-rows6)

ci-model:
	@$(call ci_part,$@,$(ci_make) model-check)

ci-unit:
	@$(call ci_part,$@,$(ci_make) -f tests/unit/tile.mk unit)

ci-eco:
	@$(call ci_part,$@,$(ci_make) -f tests/eco/eco.mk eco-test eco-test-fails)

ci-tile-place:
	@$(call ci_part,$@,$(ci_make) tile-place)

ci-tile-check: ci-tile-place
	@$(call ci_part,$@,$(ci_make) tile-check)

ci-tile-early: ci-tile-place
	@$(call ci_part,$@,$(SIGNOFF) run signoff/lme_tile.toml --early $(BUILD)/lme_tile/detail.odb --out $(BUILD)/signoff/ci_tile_early)

ci-tile-views: ci-tile-place
	@$(call ci_part,$@,$(ci_make) tile-views TILE_VIEW_SOURCE=detail)

ci-engine-synth:
	@$(call ci_part,$@,$(ci_make) engine-synth)

ci-engine-floorplan: ci-engine-synth ci-tile-views
	@$(call ci_part,$@,$(ci_make) engine-floorplan-check TILE_VIEW_SOURCE=detail)

ci-engine-early: ci-engine-floorplan
	@$(call ci_part,$@,{ $(ci_make) $(BUILD)/lme_engine/scan.odb TILE_VIEW_SOURCE=detail && \
	  $(SIGNOFF) run signoff/lme_engine.toml --early $(BUILD)/lme_engine/scan.odb --out $(BUILD)/signoff/ci_engine_early; })

.PHONY: clean
clean:
	rm -rf $(BUILD)/lme_tile $(BUILD)/lme_engine

# Level targets
.PHONY: all
all: tile-place tile-views engine-place

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-check tile-cts tile-route tile-final tile-gds
tile-synth: $(BUILD)/lme_tile/synth.v
tile-floorplan: $(BUILD)/lme_tile/pdn.odb
tile-place: $(BUILD)/lme_tile/reports/place.summary
tile-views: $(tile_views) $(BUILD)/lme_tile/views/lme_tile.lef
tile-check: $(BUILD)/lme_tile/reports/checks.txt
tile-cts: $(BUILD)/lme_tile/repair.odb
tile-route: $(BUILD)/lme_tile/route.odb
tile-final: $(BUILD)/lme_tile/final.odb
tile-gds: $(BUILD)/lme_tile/final.gds

.PHONY: engine-synth engine-floorplan engine-grid-ir engine-floorplan-check engine-place engine-check engine-cts engine-global-route \
  engine-droute engine-route engine-eco engine-final engine-gds engine-views engine-long-nets
engine-synth: $(BUILD)/lme_engine/synth.v
engine-floorplan: $(BUILD)/lme_engine/pdn.odb
engine-grid-ir: $(BUILD)/lme_engine/reports/grid_ir.txt
engine-floorplan-check: $(BUILD)/lme_engine/reports/floorplan_check.txt
engine-place: $(BUILD)/lme_engine/reports/place.summary
engine-check: $(BUILD)/lme_engine/reports/checks.txt
engine-cts: $(BUILD)/lme_engine/repair.odb
engine-global-route: $(BUILD)/lme_engine/global_route.odb
engine-droute: $(BUILD)/lme_engine/droute.odb
engine-route engine-eco: $(BUILD)/lme_engine/route.odb
engine-final: $(BUILD)/lme_engine/final.odb
engine-gds: $(BUILD)/lme_engine/final.gds
engine-views: $(engine_views)

# Sign-off of every level from the committed files
#
# The tile is built to GDS and its views, then the engine to GDS and its
# views. The command then judges each level, and the project's own scripts
# cover what it doesn't measure. Every part runs even when an earlier one
# fails, and its verdict line goes to build/signoff/summary.txt.
signoff_parts := signoff-build signoff-lme_tile signoff-lme_engine signoff-scan signoff-xcheck \
  signoff-flat signoff-checks
signoff_part = start=$$(date +%s); \
  if $(2) > $(BUILD)/signoff/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
  printf '%-20s %-4s %6d s\n' $(1) $$result $$(($$(date +%s) - start)) | tee -a $(BUILD)/signoff/summary.txt; \
  test $$result = pass

.PHONY: signoff $(signoff_parts)
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/summary.txt
	@status=0; \
	for part in $(signoff_parts); do \
	  $(MAKE) --no-print-directory $$part || status=1; \
	done; \
	grep -h -E '^SIGNOFF' $(BUILD)/signoff/signoff-lme_tile.log $(BUILD)/signoff/signoff-lme_engine.log; \
	exit $$status

signoff-build:
	@$(call signoff_part,$@,$(MAKE) --no-print-directory tile-gds tile-views engine-gds engine-views)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-lme_tile signoff-lme_engine: signoff-%:
	@$(call signoff_part,$@,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*)

signoff-scan:
	@$(call signoff_part,$@,$(MAKE) --no-print-directory scan-sim-tile scan-sim-engine scan-sim-fails)

signoff-xcheck:
	@$(call signoff_part,$@,$(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck xcheck-fails)

signoff-flat:
	@$(call signoff_part,$@,$(MAKE) --no-print-directory sta-flat)

signoff-checks:
	@$(call signoff_part,$@,$(MAKE) --no-print-directory own-checks)
