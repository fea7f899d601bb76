# ============================================================================
# handoff.mk : hand-off views of both routed levels
# ============================================================================

# The base revision comes from 6_final.*, the production one
# (HANDOFF_REVISION=eco) from 7_eco.*
HANDOFF_REVISION ?= base
HANDOFF_LEVELS   := trg_slice saltarello_trg
HANDOFF_CORNERS  := ss tt ff
HANDOFF_MODES    := func shift

# Four sessions of one thread each
HANDOFF_JOBS     := 4
HANDOFF_THREADS  := 1

ifeq ($(HANDOFF_REVISION),base)
HANDOFF_STAGE    := 6_final
HANDOFF_OUT      := build/handoff
else ifeq ($(HANDOFF_REVISION),eco)
HANDOFF_STAGE    := 7_eco
HANDOFF_OUT      := build/handoff/eco
else
$(error HANDOFF_REVISION is base or eco, not $(HANDOFF_REVISION))
endif
HANDOFF_WORK     := build/handoff_work/$(HANDOFF_REVISION)

# ----------------------------------------------------------------------------
# Settings by level and revision
# ----------------------------------------------------------------------------

HANDOFF_CONFIG_trg_slice          := flow/trg_slice.cfg.tcl
HANDOFF_CONFIG_saltarello_trg     := flow/top_config.tcl

HANDOFF_VIEWS_SDC_trg_slice       := constraints/trg_slice_views.sdc
HANDOFF_VIEWS_SDC_saltarello_trg  := constraints/saltarello_trg_views.sdc

HANDOFF_SDC_base_trg_slice_func        := constraints/trg_slice_func.sdc
HANDOFF_SDC_base_trg_slice_shift       := constraints/trg_slice_shift.sdc
HANDOFF_SDC_eco_trg_slice_func         := constraints/trg_slice_eco_func.sdc
HANDOFF_SDC_eco_trg_slice_shift        := constraints/trg_slice_eco_shift.sdc
HANDOFF_SDC_base_saltarello_trg_func   := constraints/saltarello_trg.sdc
HANDOFF_SDC_base_saltarello_trg_shift  := constraints/saltarello_trg_shift.sdc

HANDOFF_SDC_eco_saltarello_trg_func    := constraints/saltarello_trg_eco_func.sdc
HANDOFF_SDC_eco_saltarello_trg_shift   := constraints/saltarello_trg_eco_shift.sdc

# The top times its slices with the slice views of the same hand-off
HANDOFF_BLOCK_trg_slice           :=
HANDOFF_BLOCK_saltarello_trg      := $(HANDOFF_OUT)/trg_slice/trg_slice_%.lib

HANDOFF_SCRIPTS := flow/handoff_open.tcl flow/handoff_model.tcl flow/handoff_layout.tcl \
                   flow/handoff_sdc.tcl flow/handoff_sdc_compare.tcl flow/kit.tcl

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------

# A level's final files are named in a content stamp and never as
# prerequisites. As prerequisites they would bring in the stages' own
# stamps, and make could rebuild a routed level to reach them. $(1) level
define handoff_level
$(HANDOFF_WORK)/$(1).inputs.sha: FORCE
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@for file in build/$(1)/$(HANDOFF_STAGE).odb build/$(1)/$(HANDOFF_STAGE).spef build/$(1)/$(HANDOFF_STAGE).gds; do \
	  if [ ! -s $$$$file ]; then \
	    echo "handoff: the $(HANDOFF_REVISION) revision of $(1) needs $$$$file, which is missing or empty"; \
	    exit 1; \
	  fi; \
	done
	@flow/stamp.sh $$@ build/$(1)/$(HANDOFF_STAGE).odb build/$(1)/$(HANDOFF_STAGE).spef \
	  build/$(1)/$(HANDOFF_STAGE).gds $(HANDOFF_SCRIPTS) $(HANDOFF_CONFIG_$(1)) \
	  $(filter-out %_flow.sdc,$(wildcard constraints/$(1)*.sdc)) /opt/signoff/sdc.tcl \
	  -- REVISION=$(HANDOFF_REVISION)

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).inputs.sha
	@mkdir -p $$(@D)
	cp build/$(1)/$(HANDOFF_STAGE).gds $$@.tmp
	mv $$@.tmp $$@

# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction under the corner's name
$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).inputs.sha
	@mkdir -p $$(@D)
	cp build/$(1)/$(HANDOFF_STAGE).spef $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1).inputs.sha | kit
	@mkdir -p $$(@D)
	CONFIG=$(HANDOFF_CONFIG_$(1)) INPUT=build/$(1)/$(HANDOFF_STAGE).odb \
	  LEF=$$@.tmp NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v.tmp \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_layout.tcl \
	  > $(HANDOFF_WORK)/$(1)/layout.log 2>&1
	mv $(HANDOFF_OUT)/$(1)/$(1).v.tmp $(HANDOFF_OUT)/$(1)/$(1).v
	mv $$@.tmp $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_OUT)/$(1)/$(1).lef
	test -f $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1).inputs.sha $(HANDOFF_BLOCK_$(1)) | kit
	@mkdir -p $$(@D)
	CONFIG=$(HANDOFF_CONFIG_$(1)) CORNER=$$* BLOCK_LIBS="$(subst %,$$*,$(HANDOFF_BLOCK_$(1)))" \
	  INPUT=build/$(1)/$(HANDOFF_STAGE).odb SPEF=build/$(1)/$(HANDOFF_STAGE).spef \
	  SDC=$(HANDOFF_VIEWS_SDC_$(1)) OUT=$$@.tmp \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/$(1)/model_$$*.log 2>&1
	mv $$@.tmp $$@
endef

# One SDC a mode and corner, written on the routed layout and kept only if
# it times every port as the mode's own SDC does. $(1) level, $(2) mode
define handoff_mode
$(HANDOFF_OUT)/$(1)/$(1)_$(2)_%.sdc: $(HANDOFF_WORK)/$(1).inputs.sha $(HANDOFF_BLOCK_$(1)) | kit
	@mkdir -p $$(@D)
	CONFIG=$(HANDOFF_CONFIG_$(1)) CORNER=$$* MODE=$(2) BLOCK_LIBS="$(subst %,$$*,$(HANDOFF_BLOCK_$(1)))" \
	  INPUT=build/$(1)/$(HANDOFF_STAGE).odb SPEF=build/$(1)/$(HANDOFF_STAGE).spef \
	  SDC=$(HANDOFF_SDC_$(HANDOFF_REVISION)_$(1)_$(2)) WORK=$(HANDOFF_WORK)/$(1) \
	  OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$$*.sdc SLACKS=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$$*.slacks \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$*.log 2>&1
	CONFIG=$(HANDOFF_CONFIG_$(1)) CORNER=$$* BLOCK_LIBS="$(subst %,$$*,$(HANDOFF_BLOCK_$(1)))" \
	  INPUT=build/$(1)/$(HANDOFF_STAGE).odb SPEF=build/$(1)/$(HANDOFF_STAGE).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$$*.sdc WORK=$(HANDOFF_WORK)/$(1) \
	  SLACKS=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$$*.slacks \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc_compare.tcl \
	  > $(HANDOFF_WORK)/$(1)/compare_$(2)_$$*.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/$(1)/compare_$(2)_$$*.log; exit 1; }
	@grep -h "^handoff_sdc" $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$*.log $(HANDOFF_WORK)/$(1)/compare_$(2)_$$*.log
	cp $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$$*.sdc $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
                   $(HANDOFF_OUT)/$(level)/$(level).gds $(HANDOFF_OUT)/$(level)/$(level).lef \
                   $(HANDOFF_OUT)/$(level)/$(level).v \
                   $(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib \
                     $(HANDOFF_OUT)/$(level)/$(level)_$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level)_$(mode)_$(corner).sdc)))

handoff-files: $(HANDOFF_FILES)

handoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files || status=1; \
	result=$$([ $$status = 0 ] && echo complete || echo FAILED); \
	echo "handoff: $(HANDOFF_REVISION) revision $$result in $(HANDOFF_OUT), wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Every file present and not empty, each Liberty view parsed and named for
# its corner, each SDC read against the netlist without the sign-off
# procedures
handoff-check: | kit
	scripts/check_handoff.sh $(HANDOFF_OUT) $(HANDOFF_WORK)/check $(HANDOFF_JOBS)

.PHONY: handoff handoff-files handoff-check
