# ============================================================================
# Makefile : build flow of Saltarello-TRG
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# Thread counts are pinned so that runs repeat exactly. The ECO stages take
# a count of their own, since they run beside the top's base stages.
NUM_THREADS ?= 4
ECO_THREADS ?= 4
export NUM_THREADS
export TMPDIR := /tmp

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# The machine's OpenROAD-flow-scripts install and the Python with klayout,
# where the environment does not name them
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE
TIME     := /usr/bin/time -f "%e s, %M kB"

# ----------------------------------------------------------------------------
# Kit copies
# ----------------------------------------------------------------------------

# Compressed Liberty is unzipped under build/kit for ABC and the timer
KIT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_ZIPPED   := $(foreach group,AO INVBUF OA SIMPLE,\
                  $(foreach vt,LVT RVT SLVT,\
                    $(foreach corner,SS TT FF,\
                      $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz))))
KIT_COPIES   := $(patsubst $(KIT_LIB_DIR)/%.lib.gz,build/kit/%.lib,$(KIT_ZIPPED))

build/kit/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp
	mv $@.tmp $@

kit: $(KIT_COPIES)
.PHONY: kit

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# Every stage of a level reads the level's settings, the kit lists and the
# stamp of its own inputs. A stage reruns when the content of those inputs
# changes, or when the checkpoint that it starts from is rebuilt.

FLOW_COMMON := flow/kit.tcl flow/mirror.tcl flow/stamp.sh

# Synthesis: $(1) level, $(2) RTL files, $(3) other inputs
define synth_stage
build/$(1)/1_synth.inputs.sha: FORCE
	@flow/stamp.sh $$@ flow/synth.tcl flow/synth_report.py flow/canon_netlist.py flow/$(1).cfg.tcl $(FLOW_COMMON) $(2) $(3) -- RTL="$(2)"

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs.sha | kit
	@mkdir -p build/$(1)/logs build/$(1)/reports
	CONFIG=flow/$(1).cfg.tcl OUT=$$@.raw REPORT_DIR=build/$(1)/reports RTL_FILES="$(2)" \
	  $(TIME) -o build/$(1)/logs/1_synth.time \
	  $(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl
	flow/canon_netlist.py $$@.raw $$@.tmp
	flow/synth_report.py build/$(1)/reports/synth_units.json build/$(1)/reports/synth_level.json $(1) \
	  > build/$(1)/reports/1_synth_cells.rpt
	mv $$@.tmp $$@
endef

# OpenROAD: $(1) level, $(2) stage, $(3) script, $(4) input checkpoint,
# $(5) other inputs
define openroad_stage
build/$(1)/$(2).inputs.sha: FORCE
	@flow/stamp.sh $$@ $(3) flow/open.tcl flow/checks.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(5) -- NUM_THREADS=$(NUM_THREADS)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs.sha $(4) | kit
	@mkdir -p build/$(1)/logs build/$(1)/reports
	CONFIG=flow/$(1).cfg.tcl INPUT=$(4) OUT=$$@ STAGE=$(2) REPORT_DIR=build/$(1)/reports \
	  $(TIME) -o build/$(1)/logs/$(2).time \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(3) 2>&1 | tee build/$(1)/logs/$(2).log
	test -f $$@
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include $(sort $(wildcard flow/*.mk))

clean-%:
	rm -rf build/$*
