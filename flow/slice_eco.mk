# ============================================================================
# eco.mk : slew and hold ECO of the routed slice
# ============================================================================

# This file is read ahead of slice.mk, so targets spell out the slice's
# folder and its SDC list is left for make to expand at run time.
ECO_SLICE := build/trg_slice

$(eval $(call openroad_stage,trg_slice,7_eco,flow/eco.tcl,$(ECO_SLICE)/6_final.odb,$$(SLICE_SDC) /opt/signoff/sdc.tcl))

# The final stage's SPEF serves both corners, since the kit has one set of
# extraction rules
$(ECO_SLICE)/7_eco.odb: $(ECO_SLICE)/6_final.spef
$(ECO_SLICE)/7_eco.odb: export SPEF_SS = $(ECO_SLICE)/6_final.spef
$(ECO_SLICE)/7_eco.odb: export SPEF_FF = $(ECO_SLICE)/6_final.spef

# The stage writes the SPEF of its own layout beside the database
$(ECO_SLICE)/7_eco.spef: $(ECO_SLICE)/7_eco.odb
	test -f $@

slice-eco: $(ECO_SLICE)/7_eco.odb $(ECO_SLICE)/7_eco.spef
.PHONY: slice-eco
