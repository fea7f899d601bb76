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
	  ci-function-slice ci-function-top ci-slice ci-top own-xprop
	@echo "ci: 5 passed, 0 failed"

.PHONY: ci ci-function-slice ci-function-top

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command at each level, then the
# project's own checks. Takes hours, so it runs outside CI.
signoff:
	$(MAKE) --no-print-directory slice-final slice-views
	$(SIGNOFF) run signoff/trg_slice.toml
	$(MAKE) --no-print-directory top-final
	$(SIGNOFF) run signoff/saltarello_trg.toml
	$(MAKE) --no-print-directory own-signoff

.PHONY: signoff
