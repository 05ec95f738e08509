# ============================================================================
# checks_stats.mk -- the project's own checks on the release 1.1 top
# ============================================================================
# The same checks as on release 1.0 (signoff/checks.mk), with the ECO's
# final layout, netlist and parasitics at the top, its patched RTL, and the
# release 1.0 partition. Results go to their own folder.
CHECKS_STATS       := $(BUILD)/checks_stats
CHECK_STATS_DESIGN := designs/classifier_stats.json
CHECK_STATS_RTL     = $(shell python3 -B -c 'import json; print(" ".join(json.load(open("$(CHECK_STATS_DESIGN)"))["files"]))')

CHECK_STATS_VARS = CHECKS=$(CHECKS_STATS) \
                   CHECK_TOP_DEF=$(BUILD)/classifier_stats/final.def \
                   CHECK_TOP_NETLIST=$(BUILD)/classifier_stats/final.v \
                   CHECK_TOP_SIGNOFF=$(BUILD)/signoff/classifier_stats \
                   CHECK_TOP_RTL="$(CHECK_STATS_RTL)"

CHECK_STATS_PATCHED := $(BUILD)/classifier_stats/src/patched
CHECK_STATS_UNIT    := $(BUILD)/classifier_stats/src/rtl

# The release 1.0 checks, then the counter proof, which runs even when one of
# them failed.
.PHONY: check_all_stats
check_all_stats:
	@test -e $(CHECK_STATS_PATCHED) || { echo "check_all_stats: FAIL (no patched sources, run make classifier_stats_src)"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check_all $(CHECK_STATS_VARS) || failed="$$failed check_all"; \
	echo "== check_stats_counters"; \
	$(MAKE) --no-print-directory check_stats_counters || failed="$$failed check_stats_counters"; \
	if [ -n "$$failed" ]; then echo "check_all_stats: FAIL (failed:$$failed)"; exit 1; fi; \
	echo "check_all_stats: PASS"

# ============================================================================
# Counter proof
# ============================================================================
# $(call check_counters_run,FILTER_STATS,OUT)
check_counters_run = signoff/checks/stats_counters.sh $(CHECK_STATS_UNIT)/hrs_pkg.sv $(1) $(2)

.PHONY: check_stats_counters
check_stats_counters:
	@test -e $(CHECK_STATS_PATCHED) || { echo "check_stats_counters: FAIL (no patched sources, run make classifier_stats_src)"; exit 1; }
	@$(call check_counters_run,$(CHECK_STATS_UNIT)/filter_stats.sv,$(CHECKS_STATS)/stats_counters)
