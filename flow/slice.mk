# ============================================================================
# slice.mk : stages of the channel slice trg_slice
# ============================================================================

SLICE       := build/trg_slice
SLICE_RTL   ?= $(shell jq -r '.files[]' designs/trg_slice.json)
SLICE_SDC   := constraints/trg_slice_common.sdc constraints/trg_slice_flow.sdc

# ----------------------------------------------------------------------------
# Synthesis to placement
# ----------------------------------------------------------------------------

$(eval $(call synth_stage,trg_slice,$(SLICE_RTL),flow/abc_speed.abc))

$(eval $(call openroad_stage,trg_slice,2_1_floorplan,flow/slice_floorplan.tcl,$(SLICE)/1_synth.v,$(SLICE_SDC)))
$(eval $(call openroad_stage,trg_slice,2_2_scan,flow/scan_swap.tcl,$(SLICE)/2_1_floorplan.odb,$(SLICE_SDC)))
$(eval $(call openroad_stage,trg_slice,2_3_pdn,flow/slice_pdn.tcl,$(SLICE)/2_2_scan.odb,$(SLICE_SDC)))
$(eval $(call openroad_stage,trg_slice,3_1_global_place,flow/global_place.tcl,$(SLICE)/2_3_pdn.odb,$(SLICE_SDC)))
$(eval $(call openroad_stage,trg_slice,3_2_repair_design,flow/repair_design.tcl,$(SLICE)/3_1_global_place.odb,$(SLICE_SDC)))
$(eval $(call openroad_stage,trg_slice,3_3_detail_place,flow/detail_place.tcl,$(SLICE)/3_2_repair_design.odb,$(SLICE_SDC)))

slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_3_pdn.odb
slice-place:     $(SLICE)/3_3_detail_place.odb $(SLICE)/3_place.png
.PHONY: slice-synth slice-floorplan slice-place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI goes on to the legal placement, about a minute more than global
# placement, because a keep-out is judged only on legal cells
SLICE_CI_ODB := $(SLICE)/3_3_detail_place.odb

# Floorplan and scan targets, on the placed slice or on the CI's checkpoint
slice-check-floorplan: $(SLICE)/3_3_detail_place.odb
	CONFIG=flow/trg_slice.cfg.tcl INPUT=$< \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/reports/check_floorplan.rpt

# The check must fail on a damaged slice, once for each planted fault
slice-check-floorplan-fails: $(SLICE_CI_ODB)
	@mkdir -p $(SLICE)/reports
	! CONFIG=flow/trg_slice.cfg.tcl INPUT=$< FAULTS=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SLICE)/reports/check_floorplan_faults.rpt 2>&1
	cat $(SLICE)/reports/check_floorplan_faults.rpt
	grep -q "^macro orientation .*FAIL" $(SLICE)/reports/check_floorplan_faults.rpt
	grep -q "^pin sides .*FAIL" $(SLICE)/reports/check_floorplan_faults.rpt
	grep -q "^routing layers .*FAIL" $(SLICE)/reports/check_floorplan_faults.rpt

# Each flow check must stop on its fault: an unmatched constraint, an
# unconstrained endpoint, an illegal macro and an open supply pin
slice-flow-checks-fail: $(SLICE_CI_ODB)
	CONFIG=flow/trg_slice.cfg.tcl INPUT=$< \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/flow_check_faults.tcl 2>&1 | tee $(SLICE)/reports/flow_check_faults.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis, floorplan and placement, whose stages stop on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# open supply pin, then the early sign-off and the floorplan check.
ci-slice: $(SLICE_CI_ODB) slice-check-floorplan-fails slice-flow-checks-fail
	$(SIGNOFF) run signoff/trg_slice.toml --early $(SLICE_CI_ODB)
	CONFIG=flow/trg_slice.cfg.tcl INPUT=$(SLICE_CI_ODB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/reports/check_floorplan_ci.rpt

.PHONY: slice-check-floorplan slice-check-floorplan-fails slice-flow-checks-fail ci-slice

# ----------------------------------------------------------------------------
# Placement reports
# ----------------------------------------------------------------------------

$(SLICE)/3_place_report.inputs.sha: FORCE
	@flow/stamp.sh $@ flow/place_report.tcl flow/open.tcl flow/checks.tcl flow/trg_slice.cfg.tcl $(FLOW_COMMON) $(SLICE_SDC)

$(SLICE)/3_place.png: $(SLICE)/3_place_report.inputs.sha $(SLICE)/3_3_detail_place.odb
	CONFIG=flow/trg_slice.cfg.tcl INPUT=$(SLICE)/3_3_detail_place.odb OUT=$@ REPORT_DIR=$(SLICE)/reports QT_QPA_PLATFORM=offscreen \
	  $(TIME) -o $(SLICE)/logs/3_place_report.time \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/place_report.tcl 2>&1 | tee $(SLICE)/logs/3_place_report.log
	test -f $@

slice-place-report: $(SLICE)/3_place.png
.PHONY: slice-place-report
