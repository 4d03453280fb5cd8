# ============================================================================
# top.mk  Top-level stages, partition views and CI target
# ============================================================================

TOP_BUILD    ?= build/msc_top
export TOP_BUILD
TOP_LOGS     := $(TOP_BUILD)/logs
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_RTL      ?= rtl/msc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      := sdc/msc_top_func.sdc sdc/msc_top_shift.sdc
TOP_COMMON   := flow/common/kit.tcl flow/common/scan.tcl flow/msc_top/settings.tcl

# ABC's delay target is cclk. The only faster top logic is the feed-through,
# which is flops alone.
TOP_PERIOD_PS := 1250

# The partition's views come from its final database, written from its
# constraints without port drivers. PORT_VIEW_DB=$(PORT_BUILD)/4_place.odb
# lets the top start from the placed partition, whose clocks are ideal.
PORT_VIEW_DB  ?= $(PORT_BUILD)/6_final.odb
PORT_VIEW_SDC ?= sdc/msc_port_view.sdc

SRAM_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
               fakeram7_256x256.lib fakeram7_64x256.lib fakeregfile_64x64.lib)
KIT_LIBS_TT := $(addprefix $(KIT_BUILD)/lib/,$(addsuffix .lib,$(call KIT_LIB_NAMES,TT)))

# ----------------------------------------------------------------------------
# Partition views, one corner a session
# ----------------------------------------------------------------------------

$(TOP_ABSTRACT)/SS/msc_port.lib: $(PORT_VIEW_DB) $(PORT_VIEW_SDC) flow/msc_top/abstract.tcl | $(KIT_LIBS_SS)
	@mkdir -p $(TOP_LOGS)
	PORT_DB=$(PORT_VIEW_DB) PORT_SDC=$(PORT_VIEW_SDC) CORNER=SS ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  $(OPENROAD_RUN) flow/msc_top/abstract.tcl > $(TOP_LOGS)/0_abstract_SS.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/0_abstract_SS.log; exit 1; }

$(TOP_ABSTRACT)/msc_port.lef: $(TOP_ABSTRACT)/SS/msc_port.lib

$(TOP_ABSTRACT)/TT/msc_port.lib: $(PORT_VIEW_DB) $(PORT_VIEW_SDC) flow/msc_top/abstract.tcl | $(KIT_LIBS_TT)
	@mkdir -p $(TOP_LOGS)
	PORT_DB=$(PORT_VIEW_DB) PORT_SDC=$(PORT_VIEW_SDC) CORNER=TT ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  $(OPENROAD_RUN) flow/msc_top/abstract.tcl > $(TOP_LOGS)/0_abstract_TT.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/0_abstract_TT.log; exit 1; }

$(TOP_ABSTRACT)/FF/msc_port.lib: $(PORT_VIEW_DB) $(PORT_VIEW_SDC) flow/msc_top/abstract.tcl | $(KIT_LIBS_FF)
	@mkdir -p $(TOP_LOGS)
	PORT_DB=$(PORT_VIEW_DB) PORT_SDC=$(PORT_VIEW_SDC) CORNER=FF ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  $(OPENROAD_RUN) flow/msc_top/abstract.tcl > $(TOP_LOGS)/0_abstract_FF.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/0_abstract_FF.log; exit 1; }

TOP_VIEWS := $(TOP_ABSTRACT)/msc_port.lef $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/$(corner)/msc_port.lib)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# msc_port is a black box here: its Liberty view names it, and its RTL is
# not read.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/common/synth.tcl $(TOP_ABSTRACT)/SS/msc_port.lib | $(KIT_LIBS_SS)
	@mkdir -p $(TOP_LOGS)
	SYNTH_TOP=msc_top SYNTH_FILES="$(TOP_RTL)" SYNTH_NETLIST=$@.tmp SYNTH_MEMORY_WORDS=1 \
	  SYNTH_REPORTS=$(TOP_BUILD)/reports SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) THREADS=$(THREADS) \
	  SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(TOP_ABSTRACT)/SS/msc_port.lib" \
	  $(YOSYS) -c flow/common/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@grep -E 'cells$$|Chip area' $(TOP_BUILD)/reports/synth_stat.txt | head -2

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) flow/msc_top/floorplan.tcl $(TOP_SDC) $(TOP_COMMON) | $(KIT_LIBS_SS)
	$(OPENROAD_RUN) flow/msc_top/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/2_floorplan.log; exit 1; }
	@grep -E '^(outline|macros|channels|pins|scan swap|stage)' $(TOP_LOGS)/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/msc_top/pdn.tcl $(TOP_COMMON)
	$(OPENROAD_RUN) flow/msc_top/pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/3_pdn.log; exit 1; }
	@grep -E '^(grid|stage)' $(TOP_LOGS)/3_pdn.log

# Bump feed points for sign-off's [power] sources. signoff/msc_top.toml
# carries them, rewritten by 'make top-power-sources'.
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/3_pdn.odb flow/msc_top/power_sources.tcl flow/msc_top/bumps.tcl $(TOP_COMMON)
	$(OPENROAD_RUN) flow/msc_top/power_sources.tcl > $(TOP_LOGS)/power_sources.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/power_sources.log; exit 1; }
	@grep -E '^grid' $(TOP_LOGS)/power_sources.log

top-power-sources: $(TOP_BUILD)/power_sources.toml
	python3 flow/msc_top/sources_toml.py $(TOP_BUILD)/power_sources.toml signoff/msc_top.toml

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_ABSTRACT)/SS/msc_port.lib flow/msc_top/place.tcl flow/msc_top/report.tcl $(TOP_SDC) $(TOP_COMMON) | $(KIT_LIBS_SS)
	$(OPENROAD_RUN) flow/msc_top/place.tcl > $(TOP_LOGS)/4_place.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/4_place.log; exit 1; }
	@grep -E '^(placement|congestion|clock|stage|utilization)' $(TOP_LOGS)/4_place.log

# Trial global route for the congestion map, not a stage of the flow. It
# runs under a virtual display because the heat map is the GUI's, and it is
# stopped after TOP_ROUTE_LIMIT_S seconds.
TOP_PICTURES      := $(TOP_BUILD)/pictures
TOP_ROUTE_LIMIT_S ?= 1200
TOP_TRIAL_ROUNDS  ?= 3

$(TOP_PICTURES)/msc_top_congestion.csv: $(TOP_BUILD)/4_place.odb flow/msc_top/congestion.tcl | $(KIT_LIBS_SS)
	@mkdir -p $(TOP_PICTURES) $(TOP_LOGS)
	PICTURE_DIR=$(TOP_PICTURES) ROUTE_ROUNDS=$(TOP_TRIAL_ROUNDS) timeout $(TOP_ROUTE_LIMIT_S) xvfb-run -a \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) flow/msc_top/congestion.tcl \
	  > $(TOP_LOGS)/5_congestion.log 2>&1 || { tail -20 $(TOP_LOGS)/5_congestion.log; exit 1; }
	@grep -E '^(clock|stage)|^M[2-7] |^Total' $(TOP_LOGS)/5_congestion.log

top-congestion: $(TOP_PICTURES)/msc_top_congestion.csv

# Placed layout and congestion pictures for runs/
runs/msc_top_place.png runs/msc_top_congestion.png &: $(TOP_PICTURES)/msc_top_congestion.csv flow/msc_top/pictures.py
	klayout -zz -rd picture_dir=$(TOP_PICTURES) -rd output_dir=runs -r flow/msc_top/pictures.py

top-pictures: runs/msc_top_place.png runs/msc_top_congestion.png

top-abstract:  $(TOP_VIEWS)
top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Constraints of both modes against the locked limits, on the synthesized
# netlist. CI has only the placed partition, so its views are written from
# that unless newer final views are already there.
early-top:
	@$(MAKE) --no-print-directory early-top-check PORT_VIEW_DB=$(PORT_BUILD)/4_place.odb \
	  PORT_VIEW_SDC=sdc/msc_port_func.sdc

early-top-check: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)
	$(SIGNOFF) run signoff/msc_top.toml --early $(TOP_BUILD)/1_synth.v > $(TOP_LOGS)/early.log 2>&1; \
	  status=$$?; tail -3 $(TOP_LOGS)/early.log; exit $$status

.PHONY: top-abstract top-synth top-floorplan top-pdn top-power-sources top-place top-congestion top-pictures early-top early-top-check

# Clock trees, routing and GDS
-include flow/msc_top/backend.mk
