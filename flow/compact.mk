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
