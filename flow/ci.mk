# ============================================================================
# ci.mk : continuous integration targets
# ============================================================================

# Sign-off of the sources at both levels: lock, design, bench and mutants
SIGNOFF_FUNCTION := lock,design,bench,mutants

ci-function-slice:
	$(SIGNOFF) run signoff/trg_slice.toml --only $(SIGNOFF_FUNCTION)

ci-function-top:
	$(SIGNOFF) run signoff/saltarello_trg.toml --only $(SIGNOFF_FUNCTION)

# The sign-off runs and the flows share no files, so they run side by side
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target \
	  ci-function-slice ci-function-top ci-slice ci-top
	@echo "ci: every target passed"

.PHONY: ci ci-function-slice ci-function-top
