# ============================================================================
# slice_eco.mk : production ECO of the routed slice
# ============================================================================

# The production stepping takes 10 ps of hold uncertainty and 120 ps of data
# slew on the routed slice. The ECO revision has files of its own (7_eco.*)
# beside the base revision's 6_final.*, which it leaves as they are.

SLICE_ECO_SDC := $(SLICE_SDC) constraints/trg_slice_eco_common.sdc constraints/trg_slice_eco_flow.sdc
SLICE_ECO_TCL := flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_figures.tcl \
                 flow/open.tcl flow/checks.tcl flow/trg_slice.cfg.tcl flow/trg_slice_eco.cfg.tcl

# ----------------------------------------------------------------------------
# Repair, route and final files
# ----------------------------------------------------------------------------

# The routed base revision enters through the stamp, by content, and is
# never a prerequisite: as one it would bring in the base stages' stamps,
# and make could route the slice again to reach it
SLICE_ECO_BASE := $(SLICE)/6_final.odb $(SLICE)/6_final.spef

$(SLICE)/7_eco.inputs.sha: FORCE
	@for file in $(SLICE_ECO_BASE); do \
	  [ -s $$file ] || { echo "slice-eco: the base revision's $$file is missing or empty"; exit 1; }; \
	done
	@flow/stamp.sh $@ $(SLICE_ECO_BASE) $(SLICE_ECO_TCL) $(FLOW_COMMON) $(SLICE_ECO_SDC) /opt/signoff/sdc.tcl \
	  -- ECO_THREADS=$(ECO_THREADS)

# Three sessions: repair and incremental global route, detailed route (which
# starts itself again on DRT-1231), then the files, extraction and report.
# The final stage's SPEF serves every corner, since the kit has one set of
# extraction rules. The scripts read their thread count from NUM_THREADS.
$(SLICE)/7_eco.odb: $(SLICE)/7_eco.inputs.sha | kit
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	CONFIG=flow/trg_slice_eco.cfg.tcl INPUT=$(SLICE)/6_final.odb SPEF=$(SLICE)/6_final.spef \
	  OUT=$(SLICE)/7_eco.odb STAGE=7_eco REPORT_DIR=$(SLICE)/reports NUM_THREADS=$(ECO_THREADS) \
	  $(TIME) -o $(SLICE)/logs/7_1_eco_repair.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl 2>&1 | tee $(SLICE)/logs/7_1_eco_repair.log
	CONFIG=flow/trg_slice_eco.cfg.tcl ROUTE_INPUT=$(SLICE)/7_eco.groute.odb ROUTE_ATTEMPT=1 \
	  OUT=$(SLICE)/7_eco.routed.odb STAGE=7_eco REPORT_DIR=$(SLICE)/reports NUM_THREADS=$(ECO_THREADS) \
	  $(TIME) -o $(SLICE)/logs/7_2_eco_route.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_route.tcl 2>&1 | tee $(SLICE)/logs/7_2_eco_route.log
	CONFIG=flow/trg_slice_eco.cfg.tcl FINAL_INPUT=$(SLICE)/7_eco.routed.odb \
	  OUT=$(SLICE)/7_eco.odb STAGE=7_eco REPORT_DIR=$(SLICE)/reports NUM_THREADS=$(ECO_THREADS) \
	  $(TIME) -o $(SLICE)/logs/7_3_eco_final.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_final.tcl 2>&1 | tee $(SLICE)/logs/7_3_eco_final.log
	test -f $@

$(SLICE)/7_eco.def $(SLICE)/7_eco.v $(SLICE)/7_eco.spef: $(SLICE)/7_eco.odb
	test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As the base revision's, from the ECO's DEF
$(SLICE)/7_eco.gds: $(SLICE)/7_eco.def $(SLICE)/klayout.lyt $(SLICE_GDS_CELLS)
	GDS_ALLOW_EMPTY='fakeregfile.*' \
	  $(TIME) -o $(SLICE)/logs/7_4_eco_gds.time \
	  klayout -zz -rd design_name=trg_slice \
	    -rd in_def=$(SLICE)/7_eco.def \
	    -rd in_files="$(SLICE_GDS_CELLS)" \
	    -rd seal_file="" \
	    -rd out_file=$(SLICE)/7_eco.tmp.gds \
	    -rd tech_file=$(SLICE)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/logs/7_4_eco_gds.log
	mv $(SLICE)/7_eco.tmp.gds $@

slice-eco: $(SLICE)/7_eco.odb $(SLICE)/7_eco.spef $(SLICE)/7_eco.gds
.PHONY: slice-eco

# ----------------------------------------------------------------------------
# Views for the top's ECO
# ----------------------------------------------------------------------------

# As the base revision's views, one session a corner with the views SDC,
# from the ECO revision's layout and SPEF. The top's ECO reads them from
# build/views_eco, where slice-eco-views installs them.
SLICE_ECO_VIEW_INPUTS := $(SLICE)/7_eco.odb $(SLICE)/7_eco.spef flow/slice_views.tcl \
                         constraints/trg_slice_views.sdc constraints/trg_slice_common.sdc

$(SLICE)/views_eco/trg_slice_%.lib: $(SLICE_ECO_VIEW_INPUTS) | kit
	@mkdir -p $(SLICE)/views_eco $(SLICE)/logs
	CONFIG=flow/trg_slice.cfg.tcl CORNER=$* INPUT=$(SLICE)/7_eco.odb SPEF=$(SLICE)/7_eco.spef \
	  OUT_DIR=$(SLICE)/views_eco NUM_THREADS=$(ECO_THREADS) \
	  $(TIME) -o $(SLICE)/logs/views_eco_$*.time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/slice_views.tcl \
	  2>&1 | tee $(SLICE)/logs/views_eco_$*.log
	test -f $@

$(SLICE)/views_eco/trg_slice.lef: $(SLICE)/views_eco/trg_slice_ss.lib
	test -f $@

build/views_eco/trg_slice_%.lib: $(SLICE)/views_eco/trg_slice_%.lib
	@mkdir -p build/views_eco
	cp -p $< $@

build/views_eco/trg_slice.lef: $(SLICE)/views_eco/trg_slice.lef
	@mkdir -p build/views_eco
	cp -p $< $@

build/views_eco/trg_slice.v: $(SLICE)/7_eco.v
	@mkdir -p build/views_eco
	cp -p $< $@

build/views_eco/trg_slice.spef: $(SLICE)/7_eco.spef
	@mkdir -p build/views_eco
	cp -p $< $@

SLICE_ECO_VIEWS := build/views_eco/trg_slice.lef $(foreach corner,ss tt ff,build/views_eco/trg_slice_$(corner).lib)

slice-eco-views: $(SLICE_ECO_VIEWS) build/views_eco/trg_slice.v build/views_eco/trg_slice.spef
.PHONY: slice-eco-views
