# ============================================================================
# compact.mk -- release 2.0 levels on the compact outline
# ============================================================================
# Both levels run their own rules in a build folder of their own, with the
# settings of flow/compact/ read after each level's. The top synthesizes the
# release 1.1 RTL, the patched copy that the ECO's rules write.
COMPACT          := $(BUILD)/compact
COMPACT_SETTINGS ?= flow/compact

compact_make = FLOW_DERIVATIVE=$(COMPACT_SETTINGS) $(MAKE) --no-print-directory BUILD=$(COMPACT) $(1)

# The partition's outline was chosen on runs of four threads, and its routes
# at the edge of what closes differ with the thread count, so its stages
# keep four.
COMPACT_BANK_THREADS := 4

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# compact_bloom_bank_TARGET and compact_classifier_TARGET run the level's
# TARGET (bloom_bank_placed, classifier_routed and so on) on the outline.
compact_bloom_bank_%: FORCE
	$(call compact_make,bloom_bank_$* THREADS=$(COMPACT_BANK_THREADS))

compact_classifier_%: $(CS_SRC)/patched FORCE
	$(call compact_make,classifier_$* CL_RTL="$(CS_RTL)")


# compact_file FILE=LEVEL/NAME makes one file of a level's build folder,
# such as FILE=classifier/10_global_route.odb.
compact_file: $(CS_SRC)/patched FORCE
	$(call compact_make,$(COMPACT)/$(FILE) CL_RTL="$(CS_RTL)")

# ----------------------------------------------------------------------------
# The power grid's check on the M6 pairs, seen to fail
# ----------------------------------------------------------------------------
# The power grid script stops when a pair across a partition row's middle
# would stand closer than its own width and a micron to a regular pair.
# An M6 pitch of 5.484 um, which divides the 123.39 um between the two rows'
# middles 22.5 times, sets the rows' pairs half a pitch apart in phase, so
# that no offset of the regular pairs leaves more than 1.37 um to both. Run
# as make compact_file FILE=classifier/power_grid_bad.pass.
GRID_BAD := $(CL)/power_grid_bad

$(GRID_BAD)/%: export FLOW_BUILD      := $(abspath $(GRID_BAD))
$(GRID_BAD)/%: export FLOW_DERIVATIVE := $(abspath $(GRID_BAD))/settings

# The layout copy has no prerequisite, since prerequisites would inherit
# its folder and settings.
$(GRID_BAD)/3_power_grid.odb: FORCE
	rm -rf $(GRID_BAD) && mkdir -p $(GRID_BAD)/settings
	cp $(CL)/2_floorplan.odb $(GRID_BAD)/2_floorplan.odb
	{ cat $(COMPACT_SETTINGS)/classifier.tcl; echo 'set grid_m6 {0.288 0.096 5.484 1.500}'; } \
	  > $(GRID_BAD)/settings/classifier.tcl
	$(call layout_stage,$(CL_FLOW)/power_grid.tcl,$(GRID_BAD)/power_grid.log,$@)

$(CL)/power_grid_bad.pass: $(CL)/2_floorplan.odb FORCE
	@if $(MAKE) --no-print-directory $(GRID_BAD)/3_power_grid.odb > $(CL)/power_grid_bad.log 2>&1; then \
	  echo "power grid check: the bad M6 pitch passed"; exit 1; fi
	@grep -h "would stand" $(GRID_BAD)/power_grid.log \
	  || { echo "power grid check: the bad M6 pitch failed for another reason"; tail -5 $(CL)/power_grid_bad.log; exit 1; }
	@echo "power grid check: PASS (the bad M6 pitch stops the stage)"
	@touch $@
