# ============================================================================
# top_eco.mk : production ECO of the routed top
# ============================================================================

# The production stepping takes 10 ps of hold uncertainty and 120 ps of data
# slew on the routed top, with the slice's ECO revision in its four places.
# The ECO revision has files of its own (7_eco.*) beside the base revision's
# 6_final.*, which it leaves as they are.

TOP_ECO_VIEWS := build/views_eco
TOP_ECO_SDC   := $(TOP_SDC) constraints/saltarello_trg_eco_common.sdc constraints/saltarello_trg_eco_flow.sdc
TOP_ECO_TCL   := flow/top_eco.tcl flow/top_eco_rounds.tcl flow/top_eco_procs.tcl flow/top_eco_mend.tcl \
                 flow/eco_route.tcl flow/eco_final.tcl flow/eco_figures.tcl \
                 flow/top_clock_nets.tcl flow/saltarello_trg_eco.cfg.tcl $(TOP_OPEN)
TOP_ECO_ENV   := CONFIG=flow/saltarello_trg_eco.cfg.tcl BLOCK_VIEWS=$(TOP_ECO_VIEWS) \
                 STAGE=7_eco REPORT_DIR=$(TOP)/reports NUM_THREADS=$(ECO_THREADS)

# ----------------------------------------------------------------------------
# Repair, route and final files
# ----------------------------------------------------------------------------

# As for the slice, the routed base revision enters through the stamp and
# is never a prerequisite
TOP_ECO_BASE  := $(TOP)/6_final.odb $(TOP)/6_final.spef

$(TOP)/7_eco.inputs.sha: FORCE | $(SLICE_ECO_VIEWS)
	@for file in $(TOP_ECO_BASE); do \
	  [ -s $$file ] || { echo "top-eco: the base revision's $$file is missing or empty"; exit 1; }; \
	done
	@flow/stamp.sh $@ $(TOP_ECO_BASE) $(TOP_ECO_TCL) $(TOP_ECO_SDC) $(SLICE_ECO_VIEWS) /opt/signoff/sdc.tcl \
	  -- ECO_THREADS=$(ECO_THREADS)

# Five sessions: repair and incremental global route, then the changes
# timed and repaired again on their global routes in a fresh session, the
# detailed route as for the slice (which starts itself again on DRT-1231),
# the data slew mended in place where the route made a net longer, and the
# files, extraction and report. The route and final
# sessions open the top by top_open.tcl, which reads the ECO slice's views.
$(TOP)/7_eco.odb: $(TOP)/7_eco.inputs.sha | kit $(SLICE_ECO_VIEWS)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ECO_ENV) INPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef OUT=$(TOP)/7_eco.odb \
	  $(TIME) -o $(TOP)/logs/7_1_eco_repair.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/top_eco.tcl 2>&1 | tee $(TOP)/logs/7_1_eco_repair.log
	$(TOP_ECO_ENV) INPUT=$(TOP)/7_eco.groute.odb SPEF=$(TOP)/6_final.spef OUT=$(TOP)/7_eco.odb \
	  $(TIME) -o $(TOP)/logs/7_1b_eco_rounds.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/top_eco_rounds.tcl 2>&1 | tee $(TOP)/logs/7_1b_eco_rounds.log
	$(TOP_ECO_ENV) OPEN=flow/top_open.tcl ROUTE_INPUT=$(TOP)/7_eco.rounds.odb ROUTE_ATTEMPT=1 \
	  OUT=$(TOP)/7_eco.routed.odb \
	  $(TIME) -o $(TOP)/logs/7_2_eco_route.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_route.tcl 2>&1 | tee $(TOP)/logs/7_2_eco_route.log
	$(TOP_ECO_ENV) MEND_INPUT=$(TOP)/7_eco.routed.odb OUT=$(TOP)/7_eco.odb \
	  $(TIME) -o $(TOP)/logs/7_2b_eco_mend.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/top_eco_mend.tcl 2>&1 | tee $(TOP)/logs/7_2b_eco_mend.log
	$(TOP_ECO_ENV) OPEN=flow/top_open.tcl FINAL_INPUT=$(TOP)/7_eco.mended.odb OUT=$(TOP)/7_eco.odb \
	  $(TIME) -o $(TOP)/logs/7_3_eco_final.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_final.tcl 2>&1 | tee $(TOP)/logs/7_3_eco_final.log
	test -f $@

$(TOP)/7_eco.def $(TOP)/7_eco.v $(TOP)/7_eco.spef: $(TOP)/7_eco.odb
	test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As the base revision's, from the ECO's DEF, with the ECO slice's abstract
# and layout
TOP_ECO_LEFS       := $(filter-out $(TOP_VIEWS)/trg_slice.lef,$(TOP_LEFS)) $(TOP_ECO_VIEWS)/trg_slice.lef
TOP_ECO_GDS_INPUTS := $(filter-out $(SLICE_GDS),$(TOP_GDS_INPUTS)) $(SLICE)/7_eco.gds

$(TOP)/klayout_eco.lyt: $(TOP)/7_eco.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(abspath $(TOP_ECO_LEFS)) --reference-dir $(TOP)

$(TOP)/7_eco.gds: $(TOP)/7_eco.def $(TOP)/klayout_eco.lyt $(SLICE)/7_eco.gds
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' \
	  $(TIME) -o $(TOP)/logs/7_4_eco_gds.time \
	  klayout -zz -rd design_name=saltarello_trg \
	  -rd in_def=$(TOP)/7_eco.def -rd in_files="$(TOP_ECO_GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=$(TOP)/7_eco.tmp.gds -rd tech_file=$(TOP)/klayout_eco.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/7_4_eco_gds.log
	! grep -q "ERROR" $(TOP)/logs/7_4_eco_gds.log
	mv $(TOP)/7_eco.tmp.gds $@

top-eco: $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TOP)/7_eco.gds
.PHONY: top-eco
