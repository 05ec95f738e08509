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

.PHONY: check_stats_counters check_stats_counters_bad
check_stats_counters:
	@test -e $(CHECK_STATS_PATCHED) || { echo "check_stats_counters: FAIL (no patched sources, run make classifier_stats_src)"; exit 1; }
	@$(call check_counters_run,$(CHECK_STATS_UNIT)/filter_stats.sv,$(CHECKS_STATS)/stats_counters)

# Each bad variant is patched into a scratch copy of the unit, and the proof
# must fail on it with a counter that differs. A patch that no longer applies
# fails the target.
CHECK_COUNTERS_BAD      := $(CHECKS_STATS)/stats_counters_bad
CHECK_COUNTERS_VARIANTS := write_drops_events write_late_events_twice saturate

check_stats_counters_bad:
	@test -e $(CHECK_STATS_PATCHED) || { echo "check_stats_counters_bad: FAIL (no patched sources, run make classifier_stats_src)"; exit 1; }
	@rm -rf $(CHECK_COUNTERS_BAD) && mkdir -p $(CHECK_COUNTERS_BAD)
	@for variant in $(CHECK_COUNTERS_VARIANTS); do \
	  echo "== $$variant"; \
	  copy=$(CHECK_COUNTERS_BAD)/$$variant.sv; \
	  cp $(CHECK_STATS_UNIT)/filter_stats.sv $$copy; \
	  patch -s $$copy < tests/cases/checks/stats_counters_bad_$$variant.patch \
	    || { echo "check_stats_counters_bad: FAIL ($$variant does not apply)"; exit 1; }; \
	  if $(call check_counters_run,$$copy,$(CHECK_COUNTERS_BAD)/$$variant) > $(CHECK_COUNTERS_BAD)/$$variant.log; then \
	    echo "check_stats_counters_bad: FAIL ($$variant was proved)"; exit 1; \
	  fi; \
	  grep "^check_stats_counters: FAIL (.* differs from the shadow count" $(CHECK_COUNTERS_BAD)/$$variant.log \
	    || { tail -5 $(CHECK_COUNTERS_BAD)/$$variant.log; echo "check_stats_counters_bad: FAIL ($$variant failed without a counterexample)"; exit 1; }; \
	done
	@echo "check_stats_counters_bad: PASS ($(words $(CHECK_COUNTERS_VARIANTS)) of $(words $(CHECK_COUNTERS_VARIANTS)) variants failed the proof)"
