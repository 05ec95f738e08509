# ============================================================================
# stage.mk -- content stamps for flow stages
# ============================================================================
ifndef content_stamp

# $(call content_stamp,INPUTS) in the recipe of a .sum file that depends on
# FORCE: the file is rewritten only when the inputs' contents change, so a
# stage that depends on it reruns on a changed input, not on a newer date.
# The settings of a derivative outline count as an input of every layout
# stage of its level.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) $(if $(and $(FLOW_DERIVATIVE),$(filter-out synth.sum,$(@F))),$(wildcard $(FLOW_DERIVATIVE)/$(FLOW_DESIGN).tcl)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# $(call merge_gds,DEF,GDS,LYT,LEFS,CELL_GDS,EMPTY): a routed DEF streamed
# with the cells' layouts by KLayout; masters matching EMPTY may stay empty.
KLAYOUT ?= klayout

define merge_gds
	@mkdir -p $(dir $(2))
	@echo "gds: $(1) -> $(2)"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(1) -rd gds_out=$(2) -rd lyt=$(3) \
	  -rd lef_files="$(4)" -rd gds_files="$(5)" -rd empty_masters="$(6)" > $(2:.gds=_gds.log) 2>&1 \
	  || { tail -20 $(2:.gds=_gds.log); rm -f $(2); exit 1; }
	@tail -1 $(2:.gds=_gds.log)
endef

.PHONY: FORCE
FORCE:

endif
