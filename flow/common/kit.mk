# ============================================================================
# kit.mk -- ASAP7 views for synthesis and layout
# ============================================================================
ifndef KIT_PLATFORM

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(KIT_PLATFORM)/lib/NLDM

# threshold flavours, each with its cell name suffix
KIT_VTS      ?= RVT LVT
kit_tag       = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))

# $(call kit_libs,SS|FF|TT)
kit_libs      = $(foreach vt,$(KIT_VTS), \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

KIT_SLOW_LIBS := $(call kit_libs,SS)
KIT_FAST_LIBS := $(call kit_libs,FF)
KIT_TECH_LEF  := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(call kit_tag,$(vt))_1x_220121a.lef)

# $(call kit_macro_views,lib|lef,NAMES)
kit_macro_views = $(foreach name,$(2),$(if $(filter lib,$(1)),$(KIT_LIB_DIR)/$(name).lib,$(KIT_PLATFORM)/lef/$(name).lef))

# Cells kept out of synthesis and repair: the platform's narrow cells, which
# crowd the routing, every sequential cell without a scan twin of the same
# polarity, the scan flops themselves (swapped in later) and clock gates
# (instantiated only).
KIT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

endif
