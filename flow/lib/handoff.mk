# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 4
VIEWS_DIR   ?= build/views

TILE      := build/fdmt_tile
TOP       := build/fdmt_top
TILE_OUT  := $(VIEWS_DIR)/fdmt_tile
TOP_OUT   := $(VIEWS_DIR)/fdmt_top
CORNERS   := slow typical fast
MODES     := func shift

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
TIMED    := /usr/bin/time -f "%C: %e s, %M kB"

TILE_VIEWS := $(addprefix $(TILE_OUT)/fdmt_tile,.gds .lef .v _pins.txt \
                  $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) $(MODES:%=_%.sdc))
TOP_VIEWS  := $(addprefix $(TOP_OUT)/fdmt_top,.gds .lef .v _synth.v _pins.txt \
                  $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) $(MODES:%=_%.sdc))

.PHONY: all
all: $(TILE_VIEWS) $(TOP_VIEWS)

# ---------------------------------------------------------------------------
# Flow outputs
# ---------------------------------------------------------------------------

# A level's flow runs only when one of its outputs is missing. The stages
# decide on content stamps, which make -n cannot evaluate, so with the
# final databases in place the hand-off reruns no stage and reads what the
# flow last wrote.
TILE_BUILT := $(addprefix $(TILE)/,8_final.odb 8_final.v 8_final.gds fdmt_tile.lef fdmt_tile_pins.txt \
                  $(CORNERS:%=fdmt_tile_%.lib) $(CORNERS:%=fdmt_tile_%.spef))
TOP_BUILT  := $(addprefix $(TOP)/,8_final.odb 1_synth.v 8_final.v 8_final.gds)

$(TILE_BUILT) &:
	$(MAKE) BLOCK=fdmt_tile BUILD_DIR=$(TILE) NUM_THREADS=$(NUM_THREADS) final gds views

$(TOP_BUILT) &: | $(TILE_BUILT)
	$(MAKE) BLOCK=fdmt_top BUILD_DIR=$(TOP) NUM_THREADS=$(NUM_THREADS) TILE_VIEW_STAGE=8_final final gds

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

COPIES := $(filter-out %.sdc,$(TILE_VIEWS)) $(filter-out %.sdc %.spef,$(TOP_VIEWS))

$(TILE_OUT)/fdmt_tile.gds: $(TILE)/8_final.gds
$(TILE_OUT)/fdmt_tile.v:   $(TILE)/8_final.v
$(TOP_OUT)/fdmt_top.gds:   $(TOP)/8_final.gds
$(TOP_OUT)/fdmt_top.v:     $(TOP)/8_final.v
$(TOP_OUT)/fdmt_top_synth.v: $(TOP)/1_synth.v
$(filter-out %.gds %.v,$(filter $(TILE_OUT)/%,$(COPIES))): $(TILE_OUT)/%: $(TILE)/%
$(filter-out %.gds %.v,$(filter $(TOP_OUT)/%,$(COPIES))): $(TOP_OUT)/%: $(TOP)/%

$(COPIES):
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

handoff_session = VIEWS_DIR=$(2) BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=build/$(1) NUM_THREADS=$(NUM_THREADS) \
                  $(TIMED) $(OPENROAD) flow/lib/handoff.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$(1)_$(3).log

# The tile's SPEF comes from its views, and the top's is extracted here.
$(CORNERS:%=$(TOP_OUT)/fdmt_top_%.spef) &: $(TOP)/8_final.odb flow/lib/handoff.tcl flow/lib/parasitics.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	HANDOFF_JOB=spef $(call handoff_session,fdmt_top,$(TOP_OUT),spef)

$(MODES:%=$(TILE_OUT)/fdmt_tile_%.sdc): $(TILE_OUT)/fdmt_tile_%.sdc: \
        $(TILE)/8_final.odb constraints/fdmt_tile_%.sdc flow/lib/handoff.tcl $(TILE)/fdmt_tile_slow.spef
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	HANDOFF_JOB=sdc HANDOFF_MODE=$* HANDOFF_SPEF=$(TILE)/fdmt_tile \
	    $(call handoff_session,fdmt_tile,$(TILE_OUT),$*)

$(MODES:%=$(TOP_OUT)/fdmt_top_%.sdc): $(TOP_OUT)/fdmt_top_%.sdc: \
        $(TOP)/8_final.odb constraints/fdmt_top_%.sdc flow/lib/handoff.tcl $(TOP_OUT)/fdmt_top_slow.spef \
        $(TILE)/fdmt_tile_slow.lib
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	HANDOFF_JOB=sdc HANDOFF_MODE=$* HANDOFF_SPEF=$(TOP_OUT)/fdmt_top \
	    TILE_VIEW_STAGE=8_final $(call handoff_session,fdmt_top,$(TOP_OUT),$*)

# ---------------------------------------------------------------------------
# Abstract, timing models and pin order of the top
# ---------------------------------------------------------------------------

# The tile's views come from its own flow. The top's are written here from
# its final database by the same script, one corner a session, with no
# stage of the top's flow in between.
TOP_VIEW_INPUTS := $(TOP)/8_final.odb $(TILE)/fdmt_tile.lef constraints/fdmt_top_func.sdc \
                   flow/lib/views.tcl flow/lib/pin_antennas.tcl flow/lib/abstract_supply.tcl \
                   flow/lib/parasitics.tcl flow/fdmt_top/views.tcl

top_view_session = VIEW_CORNER=$(1) BLOCK=fdmt_top BLOCK_DIR=flow/fdmt_top BUILD_DIR=$(TOP) \
                   NUM_THREADS=$(NUM_THREADS) TILE_VIEW_STAGE=8_final \
                   $(TIMED) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(TOP)/logs/views_$(1).log

$(TOP)/fdmt_top_slow.lib $(TOP)/fdmt_top.lef $(TOP)/fdmt_top_pins.txt &: $(TILE)/fdmt_tile_slow.lib $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP)/logs $(TOP)/objects
	$(call top_view_session,slow)

$(TOP)/fdmt_top_typical.lib $(TOP)/fdmt_top_fast.lib: $(TOP)/fdmt_top_%.lib: $(TILE)/fdmt_tile_%.lib $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP)/logs $(TOP)/objects
	$(call top_view_session,$*)
