# ============================================================================
# checks_compact.mk -- the project's own checks on release 2.0
# ============================================================================
# The checks of signoff/checks.mk on the compact levels' build folder, read
# with the compact settings, with the release 1.1 RTL at the top and the
# parasitics of the two compact sign-off runs.
CHECK_COMPACT_VARS = BUILD=$(COMPACT) \
                     CHECK_TOP_SIGNOFF=$(BUILD)/signoff/classifier_compact \
                     CHECK_BANK_SIGNOFF=$(BUILD)/signoff/bloom_bank_compact \
                     CHECK_TOP_RTL="$(CHECK_STATS_RTL)"

# The release 1.0 checks, then the counter proof, which runs even when one of
# them failed.
.PHONY: check_all_compact
check_all_compact:
	@test -e $(CHECK_STATS_PATCHED) || { echo "check_all_compact: FAIL (no patched sources, run make classifier_stats_src)"; exit 1; }
	@failed=""; \
	FLOW_DERIVATIVE=$(COMPACT_SETTINGS) $(MAKE) --no-print-directory check_all $(CHECK_COMPACT_VARS) \
	  || failed="$$failed check_all"; \
	echo "== check_stats_counters"; \
	$(MAKE) --no-print-directory check_stats_counters || failed="$$failed check_stats_counters"; \
	if [ -n "$$failed" ]; then echo "check_all_compact: FAIL (failed:$$failed)"; exit 1; fi; \
	echo "check_all_compact: PASS"

# one check of signoff/checks.mk on release 2.0, as CHECK=check_scan
.PHONY: check_compact
check_compact:
	@FLOW_DERIVATIVE=$(COMPACT_SETTINGS) $(MAKE) --no-print-directory $(CHECK) $(CHECK_COMPACT_VARS)
