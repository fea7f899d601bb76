# ============================================================================
# ci.mk : continuous integration targets
# ============================================================================

# Sign-off of the sources at both levels: lock, design, bench, coverage and
# mutants. Coverage joined at RTL freeze.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci-function-slice:
	$(SIGNOFF) run signoff/trg_slice.toml --only $(SIGNOFF_FUNCTION)

ci-function-top:
	$(SIGNOFF) run signoff/saltarello_trg.toml --only $(SIGNOFF_FUNCTION)

# The sign-off runs and the flows share no files, so they run side by side
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target \
	  ci-function-slice ci-function-top ci-slice ci-top own-xprop own-canon-fails \
	  own-eco-limits own-eco-limits-fails own-compare-fails own-reset-split own-reset-split-fails
	@echo "ci: 11 passed, 0 failed"

.PHONY: ci ci-function-slice ci-function-top

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels to GDS and their production ECO, the sign-off command at each
# level of each revision, then the project's own checks. Takes hours, so it
# runs outside CI. A failed sign-off, stage or own check does not stop the
# later ones. The target fails at the end if any failed, and prints its wall
# time. REVISIONS=base leaves the ECO out, and SIGNOFF_FLAGS=--record renews
# the recorded figures after a change that moves them.
SIGNOFF_JOBS   ?= 6
SIGNOFF_FLAGS  ?=
SIGNOFF_STATUS := build/signoff.status
REVISIONS      ?= base eco

ifneq ($(filter-out base eco,$(REVISIONS))$(if $(filter base,$(REVISIONS)),,none),)
$(error REVISIONS is base or base eco, not $(REVISIONS))
endif
SIGNOFF_ECO    := $(filter eco,$(REVISIONS))
SIGNOFF_LEVELS := trg_slice saltarello_trg $(if $(SIGNOFF_ECO),trg_slice_eco saltarello_trg_eco)

# A level passes only on the verdict SIGNOFF PASS. The command's exit status
# does not tell: it ended with 0 on run C4's top, whose verdict was OPEN.
define signoff_level
	@mkdir -p $(dir $(SIGNOFF_STATUS))
	$(SIGNOFF) run -j $(2) $(SIGNOFF_FLAGS) signoff/$(1).toml 2>&1 | tee build/signoff_$(1).log || true
	@verdict=$$(grep '^SIGNOFF ' build/signoff_$(1).log | tail -1); \
	case "$$verdict" in "SIGNOFF PASS"*) result=PASS;; *) result=FAIL;; esac; \
	echo "$(1) sign-off $$result: $${verdict:-no verdict line}" >> $(SIGNOFF_STATUS)
endef

signoff-slice: slice-final slice-views
	$(call signoff_level,trg_slice,$(SIGNOFF_JOBS))

signoff-top: top-final
	$(call signoff_level,saltarello_trg,$(TOP_ROUTE_THREADS))

# The slice's ECO starts once its base layout is written and goes on to its
# sign-off beside the top's base stages. Its steps run one at a time, so
# that it holds ECO_THREADS and no more. The base files are named by path,
# since SLICE is not yet defined where make reads this rule.
signoff-slice-eco: build/trg_slice/6_final.odb build/trg_slice/6_final.spef slice-eco slice-eco-views
	$(call signoff_level,trg_slice_eco,$(ECO_THREADS))

.NOTPARALLEL: signoff-slice-eco slice-eco slice-eco-views

# The levels check of the top's run reads the slice's run of the same
# revision, so each top is signed off after its slice
signoff-top-eco: top-eco
	$(call signoff_level,saltarello_trg_eco,$(TOP_ROUTE_THREADS))

# Three steps. First the slice's base with the top's synthesis beside it,
# then the slice's sign-off and ECO beside the top's base stages. Second,
# once the top's base layout is written, its sign-off beside the top's ECO,
# which also needs the slice's ECO views. Last the sign-off of the top's ECO.
# A level that no step signed off gets a line that fails.
SIGNOFF_FIRST := signoff-slice top-final $(if $(SIGNOFF_ECO),signoff-slice-eco)

signoff:
	@mkdir -p build; rm -f $(SIGNOFF_STATUS); start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory -k -j$(words $(SIGNOFF_FIRST)) $(SIGNOFF_FIRST); then \
	  echo "build FAIL: a level did not reach its GDS" >> $(SIGNOFF_STATUS); fi; \
	second=""; \
	if [ -f $(TOP)/6_final.gds ]; then second=signoff-top; fi; \
	if [ -n "$(SIGNOFF_ECO)" ] && [ -f $(TOP)/6_final.odb ] \
	   && grep -q "^trg_slice_eco sign-off" $(SIGNOFF_STATUS) 2>/dev/null; then \
	  second="$$second top-eco"; fi; \
	second_done=no; \
	if [ -n "$$second" ]; then \
	  if $(MAKE) --no-print-directory -k -j2 $$second; then second_done=yes; \
	  elif [ "$${second%top-eco}" != "$$second" ]; then \
	    echo "build FAIL: the top did not reach its ECO GDS" >> $(SIGNOFF_STATUS); \
	  else echo "build FAIL: a level did not reach its GDS" >> $(SIGNOFF_STATUS); fi; \
	fi; \
	if [ -n "$(SIGNOFF_ECO)" ] && [ $$second_done = yes ] && [ -f $(TOP)/7_eco.gds ]; then \
	  $(MAKE) --no-print-directory signoff-top-eco; fi; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -q "^$$level sign-off " $(SIGNOFF_STATUS) 2>/dev/null \
	    || echo "$$level sign-off FAIL: not run, no GDS" >> $(SIGNOFF_STATUS); \
	done; \
	if $(MAKE) --no-print-directory own-signoff; then \
	  echo "own checks PASS" >> $(SIGNOFF_STATUS); \
	else echo "own checks FAIL" >> $(SIGNOFF_STATUS); fi; \
	if [ -n "$(SIGNOFF_ECO)" ]; then \
	  if $(MAKE) --no-print-directory own-signoff-eco; then \
	    echo "own ECO checks PASS" >> $(SIGNOFF_STATUS); \
	  else echo "own ECO checks FAIL" >> $(SIGNOFF_STATUS); fi; \
	fi; \
	end=$$(date +%s); \
	echo "make signoff: wall time $$((end - start)) s at NUM_THREADS=$(NUM_THREADS)$(if $(SIGNOFF_ECO), and ECO_THREADS=$(ECO_THREADS))" >> $(SIGNOFF_STATUS); \
	cat $(SIGNOFF_STATUS); \
	! grep -q FAIL $(SIGNOFF_STATUS)

.PHONY: signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco
