# ============================================================================
# top.mk : stages of the top level saltarello_trg
# ============================================================================

TOP         := build/saltarello_trg
TOP_RTL     ?= $(shell jq -r '.files[]' designs/saltarello_trg.json)
TOP_SDC     := constraints/saltarello_trg_flow.sdc
TOP_OPEN    := flow/top_open.tcl flow/top_config.tcl flow/kit.tcl flow/checks.tcl flow/stamp.sh

# Slice views for the top: the placed slice's by default, or the estimate
# (make ... TOP_VIEWS=build/views/provisional) before the slice is placed
TOP_VIEWS   ?= build/views
SLICE_VIEWS := $(TOP_VIEWS)/trg_slice.lef $(TOP_VIEWS)/trg_slice_ss.lib

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

SLICE_VIEW_SOURCE ?= $(SLICE)/3_3_detail_place.odb

build/views/provisional/trg_slice.lef build/views/provisional/trg_slice_ss.lib: flow/top_slice_provisional.tcl
	tclsh flow/top_slice_provisional.tcl build/views/provisional

# One session a corner, the abstract with the slow one
build/views/trg_slice_%.lib: $(SLICE_VIEW_SOURCE) flow/top_slice_views.tcl $(SLICE_SDC) | kit
	@mkdir -p build/views/logs
	CORNER=$* OUT_DIR=build/views INPUT=$< SDC=constraints/trg_slice_flow.sdc CLOCK_TREE_BUILT=0 \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/top_slice_views.tcl \
	  2>&1 | tee build/views/logs/trg_slice_$*.log
	test -f $@

build/views/trg_slice.lef: build/views/trg_slice_ss.lib
	test -f $@

top-slice-views: build/views/trg_slice.lef build/views/trg_slice_ss.lib \
                 build/views/trg_slice_tt.lib build/views/trg_slice_ff.lib
top-slice-provisional: build/views/provisional/trg_slice.lef
.PHONY: top-slice-views top-slice-provisional

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(eval $(call synth_stage,saltarello_trg,$(TOP_RTL),))

# $(1) stage, $(2) script, $(3) input checkpoint, $(4) other inputs
define top_stage
$(TOP)/$(1).inputs.sha: FORCE
	@flow/stamp.sh $$@ $(2) $(TOP_OPEN) $(TOP_SDC) $(SLICE_VIEWS) $(4) -- NUM_THREADS=$(NUM_THREADS) TOP_VIEWS=$(TOP_VIEWS)

$(TOP)/$(1).odb: $(TOP)/$(1).inputs.sha $(3) $(SLICE_VIEWS) | kit
	@mkdir -p $(TOP)/logs $(TOP)/reports
	CONFIG=flow/top_config.tcl BLOCK_VIEWS=$(TOP_VIEWS) INPUT=$(3) OUT=$$@ STAGE=$(1) REPORT_DIR=$(TOP)/reports \
	  $(TIME) -o $(TOP)/logs/$(1).time \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(2) 2>&1 | tee $(TOP)/logs/$(1).log
	test -f $$@
endef

$(eval $(call top_stage,2_1_floorplan,flow/top_floorplan.tcl,$(TOP)/1_synth.v))
$(eval $(call top_stage,2_2_scan,flow/top_scan.tcl,$(TOP)/2_1_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call top_stage,2_3_pdn,flow/top_pdn.tcl,$(TOP)/2_2_scan.odb))
$(eval $(call top_stage,3_1_global_place,flow/top_global_place.tcl,$(TOP)/2_3_pdn.odb))
$(eval $(call top_stage,3_2_repair_design,flow/top_repair_design.tcl,$(TOP)/3_1_global_place.odb))
$(eval $(call top_stage,3_3_detail_place,flow/top_detail_place.tcl,$(TOP)/3_2_repair_design.odb))

$(TOP)/saltarello_trg_place.png: $(TOP)/3_3_detail_place.odb flow/top_image.tcl
	INPUT=$< OUT=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/top_image.tcl 2>&1 | tee $(TOP)/logs/image.log
	test -f $@

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place:     $(TOP)/3_3_detail_place.odb $(TOP)/saltarello_trg_place.png
.PHONY: top-synth top-floorplan top-place

# ----------------------------------------------------------------------------
# Early sign-off on the placed top
# ----------------------------------------------------------------------------

top-early: $(TOP)/3_3_detail_place.odb
	$(SIGNOFF) run signoff/saltarello_trg.toml --early $<
.PHONY: top-early

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------

signoff/saltarello_trg.feeds.toml: $(TOP)/2_3_pdn.odb flow/top_feeds.tcl
	INPUT=$< OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/top_feeds.tcl

top-feeds: signoff/saltarello_trg.feeds.toml
.PHONY: top-feeds
