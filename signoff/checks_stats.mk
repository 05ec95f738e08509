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

.PHONY: check_all_stats
check_all_stats:
	@test -e $(BUILD)/classifier_stats/src/patched || { echo "check_all_stats: FAIL (no patched sources, run make classifier_stats_src)"; exit 1; }
	@$(MAKE) --no-print-directory check_all $(CHECK_STATS_VARS)
