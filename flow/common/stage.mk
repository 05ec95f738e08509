# ============================================================================
# stage.mk -- content stamps for flow stages
# ============================================================================
ifndef content_stamp

# $(call content_stamp,INPUTS) in the recipe of a .sum file that depends on
# FORCE: the file is rewritten only when the inputs' contents change, so a
# stage that depends on it reruns on a changed input, not on a newer date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

endif
