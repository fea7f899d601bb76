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
	  own-eco-limits own-eco-limits-fails
	@echo "ci: 8 passed, 0 failed"

.PHONY: ci ci-function-slice ci-function-top

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command at each level, then the
# project's own checks. Takes hours, so it runs outside CI. The slice's
# sign-off runs beside the top's stages, which need only the slice's views.
# A failed sign-off or own check does not stop the later ones; the target
# fails at the end if any failed, and prints its wall time.
SIGNOFF_JOBS   ?= 6
SIGNOFF_STATUS := build/signoff.status

# A level passes only on the verdict SIGNOFF PASS. The command's exit status
# does not tell: it ended with 0 on run C4's top, whose verdict was OPEN.
define signoff_level
	@mkdir -p $(dir $(SIGNOFF_STATUS))
	$(SIGNOFF) run -j $(2) signoff/$(1).toml 2>&1 | tee build/signoff_$(1).log || true
	@verdict=$$(grep '^SIGNOFF ' build/signoff_$(1).log | tail -1); \
	case "$$verdict" in "SIGNOFF PASS"*) result=PASS;; *) result=FAIL;; esac; \
	echo "$(1) sign-off $$result: $${verdict:-no verdict line}" >> $(SIGNOFF_STATUS)
endef

signoff-slice: slice-final slice-views
	$(call signoff_level,trg_slice,$(SIGNOFF_JOBS))

signoff-top: top-final
	$(call signoff_level,saltarello_trg,$(TOP_ROUTE_THREADS))

signoff:
	@mkdir -p build; rm -f $(SIGNOFF_STATUS); start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory -j2 signoff-slice top-final; then \
	  echo "build FAIL: a level did not reach its GDS" >> $(SIGNOFF_STATUS); fi; \
	if [ -f $(TOP)/6_final.gds ]; then $(MAKE) --no-print-directory signoff-top; \
	else echo "saltarello_trg sign-off FAIL: not run, no GDS" >> $(SIGNOFF_STATUS); fi; \
	if $(MAKE) --no-print-directory own-signoff; then \
	  echo "own checks PASS" >> $(SIGNOFF_STATUS); \
	else echo "own checks FAIL" >> $(SIGNOFF_STATUS); fi; \
	end=$$(date +%s); \
	echo "make signoff: wall time $$((end - start)) s at NUM_THREADS=$(NUM_THREADS)" >> $(SIGNOFF_STATUS); \
	cat $(SIGNOFF_STATUS); \
	! grep -q FAIL $(SIGNOFF_STATUS)

.PHONY: signoff signoff-slice signoff-top
