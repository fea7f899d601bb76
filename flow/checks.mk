# ============================================================================
# checks.mk : project checks beside sign-off
# ============================================================================

OWN         := build/own
OWN_THREADS := 2

# Final layouts of both levels, as the sign-off configurations name them
SLICE_FINAL_ODB  ?= $(SLICE)/6_final.odb
SLICE_FINAL_V    ?= $(SLICE)/6_final.v
SLICE_FINAL_SPEF ?= $(SLICE)/6_final
TOP_FINAL_ODB    ?= $(TOP)/6_final.odb
TOP_FINAL_V      ?= $(TOP)/6_final.v
TOP_FINAL_SPEF   ?= $(TOP)/6_final

# ----------------------------------------------------------------------------
# Four-state reset test
# ----------------------------------------------------------------------------

own-xprop:
	@mkdir -p $(OWN)
	scripts/xprop.sh $(OWN)/xprop.txt $(TOP_RTL)

# The slices' bus acknowledge without its reset stays unknown until the first
# access, which must show at cfg_ack
own-xprop-fails:
	@mkdir -p $(OWN)/xprop_fault
	patch -s -o - rtl/trg_slice_regs.sv tests/cases/own_xprop_ack_reset.patch > $(OWN)/xprop_fault/trg_slice_regs.sv
	! scripts/xprop.sh $(OWN)/xprop_fault.txt $(patsubst rtl/trg_slice_regs.sv,$(OWN)/xprop_fault/trg_slice_regs.sv,$(TOP_RTL))
	grep -q "XPROP FAIL u_slice.\.cfg_ack" $(OWN)/xprop_fault/run.log

.PHONY: own-xprop own-xprop-fails
