# ---------------------------------------------------------------------------
# Makefile
# Flow stages and checks of the FDMT subsystem
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BLOCK       ?= fdmt_tile
NUM_THREADS ?= 4
BUILD_DIR   ?= build/$(BLOCK)
BLOCK_DIR   := flow/$(BLOCK)
DESIGN_JSON := designs/$(BLOCK).json

export BLOCK BLOCK_DIR BUILD_DIR NUM_THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
TIMED    := /usr/bin/time -f "%C: %e s, %M kB"
STAMP    := python3 flow/lib/stamp.py

RTL_FILES    = $(shell python3 flow/lib/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES = $(shell python3 flow/lib/design_files.py $(DESIGN_JSON) inc)

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

COMMON      := flow/lib/platform.tcl flow/lib/common.tcl $(BLOCK_DIR)/setup.tcl
CONSTRAINTS := $(wildcard constraints/$(BLOCK)_*.sdc)

# A top reads its partitions' views, which their own flows build.
MACRO_VIEWS_fdmt_top := build/fdmt_tile/fdmt_tile.lef \
                        build/fdmt_tile/fdmt_tile_slow.lib \
                        build/fdmt_tile/fdmt_tile_fast.lib
MACRO_VIEWS := $(MACRO_VIEWS_$(BLOCK))

INPUTS_1_synth     = $(DESIGN_JSON) $(RTL_FILES) flow/lib/synth.tcl
INPUTS_1_link      = $(BUILD_DIR)/1_synth.v flow/lib/link.tcl $(MACRO_VIEWS)
INPUTS_2_floorplan = $(BUILD_DIR)/1_synth.odb flow/lib/floorplan.tcl flow/lib/pins.tcl \
                     flow/lib/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(MACRO_VIEWS)
INPUTS_3_pdn       = $(BUILD_DIR)/2_floorplan.odb flow/lib/pdn.tcl
INPUTS_4_place     = $(BUILD_DIR)/3_pdn.odb flow/lib/place.tcl flow/lib/scan.tcl flow/lib/diodes.tcl
INPUTS_5_cts       = $(BUILD_DIR)/4_place.odb flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl
INPUTS_6_route     = $(BUILD_DIR)/5_cts.odb flow/lib/route.tcl flow/lib/diodes.tcl
INPUTS_7_eco       = $(BUILD_DIR)/6_route.odb flow/lib/eco.tcl flow/lib/extract.tcl $(BLOCK_DIR)/eco.tcl \
                     flow/lib/parasitics.tcl flow/lib/last_shorts.tcl $(STAGE_SCRIPTS_$(BLOCK)_7_eco)
INPUTS_8_final     = $(BUILD_DIR)/7_eco.odb flow/lib/final.tcl flow/lib/parasitics.tcl flow/lib/antennas.tcl \
                     flow/lib/last_shorts.tcl \
                     $(STAGE_SCRIPTS_$(BLOCK)_8_final)

STAGES := 1_synth 1_link 2_floorplan 3_pdn 4_place 5_cts 6_route 7_eco 8_final

# A block may run a stage from scripts of its own, the first of which is
# run. The top's ECO stage adds a round on the ECO's own routes, and its
# final stage sizes on the final wires after the antenna repair.
STAGE_SCRIPTS_fdmt_top_7_eco   := flow/fdmt_top/eco_stage.tcl flow/fdmt_top/eco_routed.tcl \
                                  flow/fdmt_top/closure.tcl
STAGE_SCRIPTS_fdmt_top_8_final := flow/fdmt_top/final_stage.tcl flow/fdmt_top/final_electrical.tcl \
                                  flow/fdmt_top/final_antennas.tcl flow/fdmt_top/final_straps.tcl \
                                  flow/fdmt_top/closure.tcl
stage_script = $(or $(firstword $(STAGE_SCRIPTS_$(BLOCK)_$(1))),flow/lib/$(word 2,$(subst _, ,$(1))).tcl)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts route eco final FORCE
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
place:     $(BUILD_DIR)/4_place.odb
cts:       $(BUILD_DIR)/5_cts.odb
route:     $(BUILD_DIR)/6_route.odb
eco:       $(BUILD_DIR)/7_eco.odb
final:     $(BUILD_DIR)/8_final.odb

# A stamp changes only when the content of a stage's inputs changes, and the
# stage runs when its stamp is newer than its database.
# A top's netlist needs only the RTL, and its database the tile's views.
stage_built_inputs = $(filter %.odb %.v %.lef %.lib,$(INPUTS_$(1)))

.SECONDEXPANSION:
$(STAGES:%=$(BUILD_DIR)/stamps/%): $(BUILD_DIR)/stamps/%: FORCE $$(call stage_built_inputs,$$*)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects $(BUILD_DIR)/stamps
	@$(STAMP) $@ $(COMMON) $(CONSTRAINTS) $(INPUTS_$*)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/1_synth
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	    $(TIMED) yosys -q -c flow/lib/synth.tcl -l $(BUILD_DIR)/logs/1_synth.log
	mv $(BUILD_DIR)/1_synth.v.tmp $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/stamps/1_link
	$(TIMED) $(OPENROAD) flow/lib/link.tcl 2>&1 | tee $(BUILD_DIR)/logs/1_link.log

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/stamps/%
	$(TIMED) $(OPENROAD) $(call stage_script,$*) 2>&1 | tee $(BUILD_DIR)/logs/$*.log

# ---------------------------------------------------------------------------
# Layout and views
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

# The stream's LEF paths count from the DEF's folder, so the technology file
# is written there.
GDS_INPUTS_fdmt_top := $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                       $(SRAM_GDS)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                       build/fdmt_tile/8_final.gds
LEF_INPUTS_fdmt_top := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                       build/fdmt_tile/fdmt_tile.lef

.PHONY: gds views
gds: $(BUILD_DIR)/8_final.gds
# KLayout also reads every LEF beside the DEF, so the DEF is streamed from a
# folder of its own, where no earlier view of the block lies.
STREAM_DIR = $(BUILD_DIR)/objects/stream

$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/8_final.odb
	rm -rf $(STREAM_DIR) && mkdir -p $(STREAM_DIR)
	cp $(BUILD_DIR)/8_final.def $(STREAM_DIR)/8_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(STREAM_DIR)/stream.lyt --reference-dir $(STREAM_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LEF_INPUTS_$(BLOCK))
	GDS_ALLOW_EMPTY='RM_IHPSG13_.P_BITKIT_.*' $(TIMED) klayout -zz \
	    -rd design_name=$(BLOCK) -rd in_def=$(STREAM_DIR)/8_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(GDS_INPUTS_$(BLOCK))" \
	    -rd tech_file=$(STREAM_DIR)/stream.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file= \
	    -rd out_file=$(STREAM_DIR)/8_final.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	    | tee $(BUILD_DIR)/logs/8_gds.log
	mv $(STREAM_DIR)/8_final.gds $@

# Without a BLOCK, views collects the hand-off of both levels in
# build/views. With one, as the flows call it, it writes that block's LEF
# and Liberty.
ifeq ($(origin BLOCK),file)
views:
	$(MAKE) -f flow/lib/handoff.mk NUM_THREADS=$(NUM_THREADS)
else
views: $(BUILD_DIR)/$(BLOCK).lef $(BUILD_DIR)/$(BLOCK)_typical.lib $(BUILD_DIR)/$(BLOCK)_fast.lib
endif
$(BUILD_DIR)/$(BLOCK)_%.lib: $(BUILD_DIR)/8_final.odb flow/lib/views.tcl flow/lib/pin_antennas.tcl flow/lib/parasitics.tcl \
                             flow/lib/abstract_supply.tcl $(wildcard $(BLOCK_DIR)/views.tcl) constraints/$(BLOCK)_func.sdc \
                             $(MACRO_VIEWS)
	VIEW_CORNER=$* $(TIMED) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log
$(BUILD_DIR)/$(BLOCK).lef: $(BUILD_DIR)/$(BLOCK)_slow.lib

# The top's flow builds the tile's views through the tile's own flow.
ifeq ($(BLOCK),fdmt_top)
$(MACRO_VIEWS) build/fdmt_tile/8_final.gds &:
	$(MAKE) BLOCK=fdmt_tile BUILD_DIR=build/fdmt_tile views gds
endif

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

# Cells of the final database by class, a report and no check
.PHONY: cell-classes
cell-classes:
	CLASSES_DB=$(BUILD_DIR)/8_final.odb $(OPENROAD) scripts/cell_classes.tcl

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

.PHONY: bench model ci ci-function-fdmt_tile ci-function-fdmt_top ci-early-fdmt_tile ci-early-fdmt_top

bench:
	tb/run_bench.sh

model:
	python3 model/fdmt_model.py --test
	python3 model/schedule_model.py
	python3 model/schedule_model.py --selftest
	python3 model/gen_cases.py --check

# Each run of the function checks gets a folder of its own, since a run
# empties its folder.
CI_CHECKS ?= lock,design,bench,mutants,coverage

# Explicit rules: make skips pattern rules for phony targets.
ci-function-fdmt_tile:
	signoff run signoff/fdmt_tile.toml --only $(CI_CHECKS) -j $(NUM_THREADS) --out build/ci/fdmt_tile

ci-function-fdmt_top:
	signoff run signoff/fdmt_top.toml --only $(CI_CHECKS) -j $(NUM_THREADS) --out build/ci/fdmt_top

# The tile is judged on its placed database, the top on its netlist.
ci-early-fdmt_tile:
	$(MAKE) BLOCK=fdmt_tile BUILD_DIR=build/fdmt_tile place check-floorplan
	signoff run signoff/fdmt_tile.toml --early build/fdmt_tile/4_place.odb -j $(NUM_THREADS) --out build/ci/fdmt_tile.early

ci-early-fdmt_top:
	$(MAKE) BLOCK=fdmt_top BUILD_DIR=build/fdmt_top synth
	signoff run signoff/fdmt_top.toml --early build/fdmt_top/1_synth.v -j $(NUM_THREADS) --out build/ci/fdmt_top.early

ci: model ci-bad-rtl ci-function-fdmt_tile ci-function-fdmt_top ci-early-fdmt_tile ci-early-fdmt_top

# The bad RTL copies of the bench's reset checks still apply to rtl/
.PHONY: ci-bad-rtl
ci-bad-rtl:
	tests/own_checks/bad_rtl_apply.sh

# ---------------------------------------------------------------------------
# Top views and floorplan
# ---------------------------------------------------------------------------

# Until the tile is finished the top runs on views of the tile's
# TILE_VIEW_STAGE database, its placement by default. They are named after
# that stage, so that they are never taken for the final views, and top
# figures on them are estimates. TILE_VIEW_STAGE=8_final selects the final
# views of the rules above. The stages read MACRO_VIEWS only when make
# reaches them, so the value set here is the one they use.
TILE_VIEW_STAGE ?= 4_place
TILE_THREADS    ?= 4

tile_view_name := fdmt_tile_$(word 2,$(subst _, ,$(TILE_VIEW_STAGE)))
tile_views     := $(addprefix build/fdmt_tile/$(tile_view_name),.lef _slow.lib _fast.lib)

.PHONY: tile-views review

ifneq ($(TILE_VIEW_STAGE),8_final)

# Views read by the top, built by the tile's own make
ifeq ($(BLOCK),fdmt_top)
MACRO_VIEWS := $(tile_views)
export TILE_VIEW_STAGE

$(tile_views) &: build/fdmt_tile/$(TILE_VIEW_STAGE).odb flow/lib/abstract.tcl constraints/fdmt_tile_func.sdc
	$(MAKE) BLOCK=fdmt_tile BUILD_DIR=build/fdmt_tile NUM_THREADS=$(TILE_THREADS) \
	    TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) tile-views
endif

# One session for each corner
ifeq ($(BLOCK),fdmt_tile)
tile-views: $(tile_views)

abstract_session = VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=$(1) $(TIMED) $(OPENROAD) flow/lib/abstract.tcl \
                   2>&1 | tee $(BUILD_DIR)/logs/$(tile_view_name)_$(1).log

$(BUILD_DIR)/$(tile_view_name).lef $(BUILD_DIR)/$(tile_view_name)_slow.lib &: \
        $(BUILD_DIR)/$(TILE_VIEW_STAGE).odb flow/lib/abstract.tcl constraints/fdmt_tile_func.sdc
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/objects
	$(call abstract_session,slow)

$(BUILD_DIR)/$(tile_view_name)_fast.lib: \
        $(BUILD_DIR)/$(TILE_VIEW_STAGE).odb flow/lib/abstract.tcl constraints/fdmt_tile_func.sdc
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/objects
	$(call abstract_session,fast)
endif

endif

# Congestion estimate, DEF and picture of the placed stage
REVIEW_IMAGE := $(BUILD_DIR)/reports/$(BLOCK:fdmt_%=%)_place.png
REVIEW_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(filter-out build/%,$(LEF_INPUTS_$(BLOCK))) $(filter %.lef,$(MACRO_VIEWS))

review: $(BUILD_DIR)/reports/4_place_review.rpt $(REVIEW_IMAGE)

$(BUILD_DIR)/reports/4_place_review.rpt $(BUILD_DIR)/4_place.def &: \
        $(BUILD_DIR)/4_place.odb flow/lib/review.tcl
	$(TIMED) $(OPENROAD) flow/lib/review.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_place_review.log

$(REVIEW_IMAGE): $(BUILD_DIR)/4_place.def flow/lib/layout_image.py
	$(TIMED) klayout -zz -rd def_file=$(BUILD_DIR)/4_place.def -rd lef_files="$(REVIEW_LEFS)" \
	    -rd image=$@ -rd small_image=$(@:.png=_small.png) \
	    -r flow/lib/layout_image.py 2>&1 | tee $(BUILD_DIR)/logs/4_place_image.log

# Picture of the final level with its cells coloured by unit, from the
# top-level instance names
UNIT_IMAGE := $(BUILD_DIR)/reports/$(BLOCK:fdmt_%=%)_units.png
UNIT_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LEF_INPUTS_$(BLOCK))
UNITS_fdmt_top := u_tile*=aec7e8 \
                  g_column?0?.u_bank_feeder=ff7f0e g_column?1?.u_bank_feeder=2ca02c \
                  g_column?2?.u_bank_feeder=d62728 g_column?3?.u_bank_feeder=9467bd \
                  g_column*.u_ct_writer=8c564b u_input_port=17becf u_block_control=bcbd22 \
                  u_collector=1f77b4 u_reg_port=e377c2 u_reg_core=e377c2

.PHONY: unit-picture
unit-picture: $(UNIT_IMAGE)

$(UNIT_IMAGE): $(BUILD_DIR)/8_final.def flow/lib/layout_image.py
	@mkdir -p $(BUILD_DIR)/reports
	$(TIMED) klayout -zz -rd def_file=$(BUILD_DIR)/8_final.def -rd lef_files="$(UNIT_LEFS)" \
	    -rd units="$(UNITS_$(BLOCK))" -rd image=$@ -rd image_width=1000 \
	    -r flow/lib/layout_image.py 2>&1 | grep -v "No mapping for layer" | tee $(BUILD_DIR)/logs/8_units_image.log

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The targets that the sign-off command does not measure. They read the
# final databases, netlists and views and never rebuild a stage.
OWN_DIR   := build/own_checks
OWN_OR    := openroad -no_init -no_splash -exit -threads 3
OWN_STA   := sta -no_init -no_splash -exit -threads 3
OWN_TILE  := build/fdmt_tile
OWN_TOP   := $(OWN_DIR)/fdmt_top_final
OWN_FLAT  := TOP_NETLIST=build/fdmt_top/8_final.v TILE_NETLIST=$(OWN_TILE)/8_final.v \
             ABUTMENT_PINS=$(OWN_DIR)/abutment_pins.txt \
             TOP_SPEF_SLOW=$(OWN_TOP)_slow.spef TOP_SPEF_FAST=$(OWN_TOP)_fast.spef \
             TILE_SPEF_SLOW=$(OWN_TILE)/fdmt_tile_slow.spef TILE_SPEF_FAST=$(OWN_TILE)/fdmt_tile_fast.spef
OWN_CHECKS := own-outline own-floorplan-fdmt_tile own-floorplan-fdmt_top own-hold-fdmt_tile own-hold-fdmt_top \
              own-clock-fdmt_tile own-abutment own-clock-fdmt_top own-flat own-top-model own-scan-fdmt_tile \
              own-scan-fdmt_top own-four-state own-antenna-gds-fdmt_tile own-antenna-gds-fdmt_top own-reset-order

.PHONY: own-checks own-top-spef $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-top-spef:
	@mkdir -p $(OWN_DIR)
	@test -f build/fdmt_top/8_final.odb || { echo "own-top-spef: build/fdmt_top/8_final.odb is missing"; exit 1; }
	@if [ ! $(OWN_TOP)_fast.spef -nt build/fdmt_top/8_final.odb ]; then \
	    SPEF_DB=build/fdmt_top/8_final.odb OUT_PREFIX=$(OWN_TOP) $(OWN_OR) scripts/netlist_spef.tcl; \
	fi

own-outline:
	@mkdir -p $(OWN_DIR)
	OUTLINE_DB=$(OWN_TILE)/4_place.odb $(OWN_OR) scripts/outline.tcl 2>&1 | tee $(OWN_DIR)/outline.log

# The placed database of each level against its floorplan and scan settings
own-floorplan-fdmt_tile own-floorplan-fdmt_top: own-floorplan-%:
	@mkdir -p $(OWN_DIR)
	BLOCK=$* BLOCK_DIR=flow/$* BUILD_DIR=build/$* \
	    $(OWN_OR) scripts/check_floorplan.tcl 2>&1 | tee $(OWN_DIR)/floorplan_$*.log

own-hold-fdmt_tile own-hold-fdmt_top: own-hold-%:
	@mkdir -p $(OWN_DIR)
	HOLD_DB=build/$*/8_final.odb $(OWN_OR) scripts/hold_buffers.tcl 2>&1 | tee $(OWN_DIR)/hold_$*.log

own-clock-fdmt_tile:
	@mkdir -p $(OWN_DIR)
	CLOCK_DB=$(OWN_TILE)/8_final.odb CLOCK_DB_SPEF=$(OWN_TILE)/fdmt_tile_slow.spef \
	    $(OWN_OR) scripts/clock_insertion.tcl 2>&1 | tee $(OWN_DIR)/clock_fdmt_tile.log

own-clock-fdmt_top: own-top-spef own-abutment
	CLOCK_MODE=hier $(OWN_FLAT) TOP_SPEF=$(OWN_TOP)_slow.spef TILE_SPEF=$(OWN_TILE)/fdmt_tile_slow.spef \
	    $(OWN_STA) scripts/clock_insertion.tcl 2>&1 | tee $(OWN_DIR)/clock_fdmt_top.log

# A falling configuration reset closes the holding gate's enable ahead of
# every flop that it clears on the way to the gate, at slow and fast.
own-reset-order: own-top-spef
	TOP_SPEF_SLOW=$(OWN_TOP)_slow.spef TOP_SPEF_FAST=$(OWN_TOP)_fast.spef RESET_ORDER_WORK=$(OWN_DIR)/reset_order \
	    $(OWN_OR) scripts/reset_order.tcl 2>&1 | tee $(OWN_DIR)/reset_order.log

own-flat: own-top-spef own-abutment
	$(OWN_FLAT) TILE_LIB_SLOW=$(OWN_TILE)/fdmt_tile_slow.lib TILE_LIB_FAST=$(OWN_TILE)/fdmt_tile_fast.lib \
	    FLAT_WORK=$(OWN_DIR)/flat_timing $(OWN_STA) scripts/flat_timing.tcl 2>&1 | tee $(OWN_DIR)/flat_timing.log

# The top's own timing models against its extracted timing at its ports
# The top's models are written from its final database first, if missing or
# older than their inputs; no stage of the flow runs.
own-top-model:
	@mkdir -p $(OWN_DIR)
	$(MAKE) --no-print-directory -f flow/lib/handoff.mk NUM_THREADS=3 \
	    $(addprefix build/fdmt_top/fdmt_top_,slow.lib typical.lib fast.lib)
	TOP_MODEL_WORK=$(OWN_DIR)/top_model $(OWN_STA) scripts/top_model_timing.tcl 2>&1 | tee $(OWN_DIR)/top_model.log

own-abutment:
	@mkdir -p $(OWN_DIR)
	ABUTMENT_DB=build/fdmt_top/8_final.odb ABUTMENT_PINS=$(OWN_DIR)/abutment_pins.txt \
	    $(OWN_OR) scripts/abutment.tcl 2>&1 | tee $(OWN_DIR)/abutment.log

own-scan-fdmt_tile:
	@mkdir -p $(OWN_DIR)
	python3 scripts/scan_shift.py --top fdmt_tile --chain-end latch $(OWN_TILE)/8_final.v \
	    --report fdmt_tile=$(OWN_TILE)/logs/4_place.log --work $(OWN_DIR)/scan_fdmt_tile 2>&1 \
	    | tee $(OWN_DIR)/scan_fdmt_tile.log

own-scan-fdmt_top:
	@mkdir -p $(OWN_DIR)
	python3 scripts/scan_shift.py --top fdmt_top build/fdmt_top/8_final.v $(OWN_TILE)/8_final.v \
	    --report fdmt_top=build/fdmt_top/logs/4_place.log --report fdmt_tile=$(OWN_TILE)/logs/4_place.log \
	    --work $(OWN_DIR)/scan_fdmt_top 2>&1 | tee $(OWN_DIR)/scan_fdmt_top.log

own-four-state:
	@mkdir -p $(OWN_DIR)
	scripts/four_state.sh 2>&1 | tee $(OWN_DIR)/four_state.log

# Antenna ratios of each level's GDS, each diode counted from the layer that
# joins it (the top's GDS holds the tiles, so nets across their edge count)
own-antenna-gds-fdmt_tile own-antenna-gds-fdmt_top: own-antenna-gds-%:
	@mkdir -p $(OWN_DIR)
	python3 scripts/antenna_gds.py --gds build/$*/8_final.gds --top $* --threads 3 \
	    --work $(OWN_DIR)/antenna_gds_$* 2>&1 | tee $(OWN_DIR)/antenna_gds_$*.log

# Layer densities of each level's GDS by the kit's density deck, a reading
# and not one of the own checks: neither level holds fill, so the minimum
# rules fire. The runner also ends with exit 1 on any marker, so its status
# is kept and judged by the report together with the deck's log.
DENSITY_DIR     := build/density
DENSITY_THREADS ?= 3
DENSITY_TIMEOUT ?= 14400
DENSITY_CASES   := tests/cases/density
KIT_DRC         := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_RULES       := $(KIT_DRC)/rule_decks/sg13g2_tech_default.json \
                   $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_REPORT  := python3 scripts/density_report.py $(addprefix --rules ,$(KIT_RULES))

.PHONY: density density-fdmt_tile density-fdmt_top density-bad-inputs

# One level at a time, to keep to DENSITY_THREADS
density:
	@failed=; for level in fdmt_tile fdmt_top; do \
	    $(MAKE) --no-print-directory density-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "density failed:$$failed"; exit 1; fi

density-fdmt_tile density-fdmt_top: density-%:
	@test -f build/$*/8_final.gds || { echo "density $*: FAIL build/$*/8_final.gds is missing"; exit 1; }
	rm -rf $(DENSITY_DIR)/$* && mkdir -p $(DENSITY_DIR)/$*
	$(TIMED) timeout $(DENSITY_TIMEOUT) python3 $(KIT_DRC)/run_drc.py --path=build/$*/8_final.gds --topcell=$* \
	    --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(DENSITY_DIR)/$* 2>&1 \
	    | tee $(DENSITY_DIR)/$*/run_drc.log; echo $${PIPESTATUS[0]} > $(DENSITY_DIR)/$*/run_drc.status
	$(DENSITY_REPORT) --report $(DENSITY_DIR)/$*/8_final_$*_density.lyrdb \
	    --log $(DENSITY_DIR)/$*/8_final_$*_density.log --status $(DENSITY_DIR)/$*/run_drc.status \
	    --top $* --out $(DENSITY_DIR)/$*/density.txt

# The last tile run must read, and each bad input beside it must fail: a
# report database cut short, a rule renamed, and a runner that crashed.
DENSITY_RUN := $(DENSITY_DIR)/fdmt_tile/8_final_fdmt_tile_density

density-bad-inputs:
	@test -f $(DENSITY_RUN).lyrdb -a -f $(DENSITY_RUN).log || \
	    { echo "density-bad-inputs: FAIL no tile run in $(DENSITY_DIR)/fdmt_tile, make density-fdmt_tile first"; exit 1; }
	@mkdir -p $(DENSITY_DIR)/bad
	@echo 2 > $(DENSITY_DIR)/bad/crash.status
	@sed "s/M3\.j/M3.x/g" $(DENSITY_RUN).lyrdb > $(DENSITY_DIR)/bad/unknown_rule.lyrdb
	$(DENSITY_REPORT) --report $(DENSITY_RUN).lyrdb --log $(DENSITY_RUN).log \
	    --status $(DENSITY_DIR)/fdmt_tile/run_drc.status --top fdmt_tile --out $(DENSITY_DIR)/bad/complete.txt
	@failed=; for case in $(DENSITY_CASES)/truncated.lyrdb:$(DENSITY_DIR)/fdmt_tile/run_drc.status \
	                      $(DENSITY_DIR)/bad/unknown_rule.lyrdb:$(DENSITY_DIR)/fdmt_tile/run_drc.status \
	                      $(DENSITY_RUN).lyrdb:$(DENSITY_DIR)/bad/crash.status; do \
	    output=$$($(DENSITY_REPORT) --report $${case%%:*} --log $(DENSITY_RUN).log --status $${case##*:} \
	        --top fdmt_tile --out $(DENSITY_DIR)/bad/bad.txt); \
	    code=$$?; echo "$$output"; \
	    if [ $$code -eq 0 ] || [[ $$(echo "$$output" | tail -1) != *": FAIL "* ]]; then \
	        echo "density-bad-inputs: $$case was NOT caught"; failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "density-bad-inputs: every bad input failed"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level is rebuilt to GDS and judged by the sign-off command, whose
# verdict is kept for each level, so that a failing tile still lets the top
# and the project's own checks run. The target fails if any verdict is FAIL
# or ERROR.
SIGNOFF_DIR     := build/signoff
SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-build signoff-build-fdmt_tile signoff-build-fdmt_top signoff-fdmt_tile \
        signoff-fdmt_top signoff-verdicts

# With make -j2 the tile is judged while the top is built.
SIGNOFF_RECORD ?=
signoff-build: signoff-build-fdmt_tile signoff-build-fdmt_top
signoff-build-fdmt_tile:
	$(MAKE) BLOCK=fdmt_tile BUILD_DIR=build/fdmt_tile NUM_THREADS=$(SIGNOFF_THREADS) final gds views
signoff-build-fdmt_top: signoff-build-fdmt_tile
	$(MAKE) BLOCK=fdmt_top BUILD_DIR=build/fdmt_top NUM_THREADS=$(SIGNOFF_THREADS) TILE_VIEW_STAGE=8_final final gds

signoff-fdmt_tile signoff-fdmt_top: signoff-%: signoff-build-%
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_RECORD),--record) \
	    --out $(SIGNOFF_DIR)/$* 2>&1 | tee $(SIGNOFF_DIR)/$*.log; \
	    echo $${PIPESTATUS[0]} > $(SIGNOFF_DIR)/$*.status

# The project's own checks run once both levels are built and judged.
signoff-verdicts: signoff-fdmt_tile signoff-fdmt_top
	@$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_DIR)/own_checks.status
	@for level in fdmt_tile fdmt_top; do \
	    echo "$$level: $$(tail -1 $(SIGNOFF_DIR)/$$level.log)"; \
	done
	@echo "own checks: exit $$(cat $(SIGNOFF_DIR)/own_checks.status)"
	@! grep -qv '^0$$' $(SIGNOFF_DIR)/fdmt_tile.status $(SIGNOFF_DIR)/fdmt_top.status $(SIGNOFF_DIR)/own_checks.status

signoff: signoff-verdicts
