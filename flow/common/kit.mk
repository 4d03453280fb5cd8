# ============================================================================
# kit.mk  ASAP7 files and tool settings for both levels
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_BUILD    := build/kit
THREADS      ?= 4

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# Threshold flavours
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept for the
# paths that ABC and repair find critical (at most 28% of cells).
VT_FLAVOURS := L R SL

# Liberty by corner, unpacked once into build/kit/lib
KIT_LIB_NAMES = $(foreach vt,$(VT_FLAVOURS), \
                  asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120 \
                  asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122 \
                  asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120 \
                  asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120 \
                  asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123)
KIT_LIBS_SS := $(addprefix $(KIT_BUILD)/lib/,$(addsuffix .lib,$(call KIT_LIB_NAMES,SS)))
KIT_LIBS_FF := $(addprefix $(KIT_BUILD)/lib/,$(addsuffix .lib,$(call KIT_LIB_NAMES,FF)))
KIT_LIBS    := $(KIT_LIBS_SS) $(KIT_LIBS_FF)

$(KIT_BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gzip -dc $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; \
	fi

kit-libs: $(KIT_LIBS)

.PHONY: kit-libs
