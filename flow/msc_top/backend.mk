# ============================================================================
# backend.mk  Top clock trees, routing, GDS and sign-off
# ============================================================================

TOP_BACK_COMMON := $(TOP_COMMON) flow/msc_top/report.tcl

# Setup repair after the tree is capped (passes, share of failing
# endpoints). Placement repairs setup, but the tree's skew and the hold
# buffers took cclk from -70.6 ps placed to -353.5 ps after the tree (runs
# top_place_two_rounds and top_tclk_muxes), with nothing repairing it.
# After the tree, setup repair and hold repair together did not end within
# an hour in either order (runs top_place_launch and top_route_32ef391),
# so func repairs hold only unless TOP_SETUP_PASSES is above 0; setup
# after the tree stays open (msc_top:slack in signoff/pending).
TOP_SETUP_PASSES     ?= 0
TOP_SETUP_TNS_PCT    ?= 10
# Run top_route_32ef391: ten global-route rounds left 68 overflow in
# 1,290 s; detailed-route iterations 0 to 3 left 76,348, 17,094, 14,397
# and 1,635 violations in 5,382 s (8 threads), still falling, so the
# router now goes on to iteration 10 unless it is clean sooner.
TOP_ROUTE_ROUNDS     ?= 10
# Setup repair on the global route's wires (groute.tcl), capped as after
# the tree; 0 leaves it out. Above 0 the repair's session writes
# 5_4_grepair.odb and a second session routes it again.
TOP_GROUTE_SETUP_PASSES  ?= 0
TOP_GROUTE_SETUP_TNS_PCT ?= 10
TOP_ROUTE_ITERATIONS ?= 10

# The partition's routed layout and the kit's cell layouts
PORT_GDS  ?= $(PORT_BUILD)/6_final.gds
TOP_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_64x256.lef fakeregfile_64x64.lef) \
             $(TOP_ABSTRACT)/msc_port.lef
TOP_CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TOP_STAGE = THREADS=$(THREADS) $(OPENROAD_RUN) $(1) > $(TOP_LOGS)/$(2).log 2>&1 \
  || { tail -20 $(TOP_LOGS)/$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

$(TOP_BUILD)/5_1_cts.odb: $(TOP_BUILD)/4_place.odb flow/msc_top/cts.tcl flow/msc_top/clocks.tcl $(TOP_SDC) $(TOP_COMMON) | $(KIT_LIBS_SS)
	$(call TOP_STAGE,flow/msc_top/cts.tcl,5_1_cts)
	@grep -E '^(scan chain|clock: [a-z]+ |latency|stage)' $(TOP_LOGS)/5_1_cts.log

# Shift first, then func, as in the partition: func's setup repair then
# sees shift's hold buffers.
$(TOP_BUILD)/5_2_shift.odb: $(TOP_BUILD)/5_1_cts.odb flow/msc_top/repair.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS)
	MODE=shift STAGE_IN=$< STAGE_OUT=$@ \
	  $(call TOP_STAGE,flow/msc_top/repair.tcl,5_2_shift)
	@grep -E '^(slack|area|cells|stage)' $(TOP_LOGS)/5_2_shift.log

$(TOP_BUILD)/5_3_func.odb: $(TOP_BUILD)/5_2_shift.odb flow/msc_top/repair.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS)
	MODE=func STAGE_IN=$< STAGE_OUT=$@ SETUP_PASSES=$(TOP_SETUP_PASSES) SETUP_TNS_PCT=$(TOP_SETUP_TNS_PCT) \
	  $(call TOP_STAGE,flow/msc_top/repair.tcl,5_3_func)
	@grep -E '^(slack|area|cells|stage)' $(TOP_LOGS)/5_3_func.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global route is judged on its own, and detailed routing starts from its
# database.
$(TOP_BUILD)/5_4_groute.odb: $(TOP_BUILD)/5_3_func.odb flow/msc_top/groute.tcl $(TOP_BACK_COMMON) | $(KIT_LIBS_SS)
	@if [ $(TOP_GROUTE_SETUP_PASSES) -gt 0 ]; then \
	  ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) GROUTE_SETUP_PASSES=$(TOP_GROUTE_SETUP_PASSES) \
	    GROUTE_SETUP_TNS_PCT=$(TOP_GROUTE_SETUP_TNS_PCT) GROUTE_OUTPUT=$(TOP_BUILD)/5_4_grepair.odb \
	    $(call TOP_STAGE,flow/msc_top/groute.tcl,5_4_grepair); \
	  ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) GROUTE_SETUP_PASSES=0 GROUTE_INPUT=$(TOP_BUILD)/5_4_grepair.odb \
	    $(call TOP_STAGE,flow/msc_top/groute.tcl,5_4_groute); \
	else \
	  ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) GROUTE_SETUP_PASSES=0 $(call TOP_STAGE,flow/msc_top/groute.tcl,5_4_groute); \
	fi
	@grep -E '^(slack|antenna|stage)|^Total ' $(TOP_LOGS)/5_4_groute.log | tail -20

$(TOP_BUILD)/5_5_route.odb: $(TOP_BUILD)/5_4_groute.odb flow/msc_top/route.tcl $(TOP_COMMON) | $(KIT_LIBS_SS)
	ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(call TOP_STAGE,flow/msc_top/route.tcl,5_5_route)
	@grep -E '^(antenna|stage)|Number of violations' $(TOP_LOGS)/5_5_route.log | tail -8

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired again on the extracted
# wires (func, then hold in shift), and the top is routed again. The setup
# repair is capped like the one after the tree. On the routed database of
# run top_edge_919a288 (6 threads) its first pass over a tenth of the
# failing endpoints took cclk from -421.9 to -314.5 ps in 25 minutes (TNS
# -607.7 to -233.2 ns); the second had reached -292.7 ps and -127.1 ns
# another 45 minutes on and was stopped, so one pass is the default.
TOP_ECO_SETUP_PASSES  ?= 1
TOP_ECO_SETUP_TNS_PCT ?= 10
# TOP_ECO=0 takes the detailed router's database to the final stage as it
# is, for a run that records the route alone.
TOP_ECO               ?= 1
# TOP_ECO_FIX=1 lays the ECO route's last violations again (eco_fix.tcl):
# the ECO's route of run top_eco_30e4af9 ended with 15 (4 of them shorts);
# on that database the fix stage read 217 / 35 / 22 / 17 / 17 / 2 / 2 / 1 /
# 1 / 1 / 1 over iterations 0 to 10 (2,723 s at 6 threads, 22.6 GB), the one
# left a metal spacing between data bank 1's macro and a net on M2.
TOP_ECO_FIX           ?= 1
# With TOP_ECO=0 the fix stage lays the detailed router's own last
# violations again (5_5_route_fix): the route of run top_repair_2de6d40
# ended with 243, 67 of them shorts.
TOP_ECO_ROUTED        := $(TOP_BUILD)/$(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_ECO_FIX)),5_7_eco_fix,5_6_eco),$(if $(filter 1,$(TOP_ECO_FIX)),5_5_route_fix,5_5_route)).odb
# TOP_ECO_VT=1 swaps cells on failing setup paths to SLVT on the routed
# database (eco_vt.tcl), which keeps every wire: the same cell has the same
# layout in each flavour. ECO_VT_SHARE caps SLVT below the specification's
# 28%; a cell is swapped only with hold slack above ECO_VT_HOLD_MARGIN ps
# in func and shift at SS and FF (eco_vt_guard.tcl, one session each).
TOP_ECO_VT            ?= 1
TOP_ECO_VT_SHARE      ?= 0.27
TOP_ECO_VT_MARGIN     ?= 60
TOP_ECO_VT_PASSES     ?= 6
TOP_ECO_VT_PATHS      ?= 5000
# Hold by threshold voltage after it (eco_vt_hold.tcl), shift then func at
# FF: a cell on a failing hold path goes to RVT if its setup slack at SS is
# above TOP_ECO_VT_SETUP_MARGIN ps, until hold is above TOP_ECO_VT_HOLD_TARGET.
TOP_ECO_VT_SETUP_MARGIN ?= 150
TOP_ECO_VT_HOLD_TARGET  ?= 5
TOP_ECO_VT_HOLD_PASSES  ?= 8
TOP_ROUTED            := $(if $(filter 1,$(TOP_ECO_VT)),$(TOP_BUILD)/5_9_vt_hold.odb,$(TOP_ECO_ROUTED))

$(TOP_BUILD)/5_6_eco.spef: $(TOP_BUILD)/5_5_route.odb flow/msc_top/extract.tcl $(TOP_COMMON)
	STAGE_IN=$< SPEF=$@.tmp $(call TOP_STAGE,flow/msc_top/extract.tcl,5_6_extract)
	@mv $@.tmp $@
	@grep -E '^stage' $(TOP_LOGS)/5_6_extract.log

$(TOP_BUILD)/5_6_eco_func.odb: $(TOP_BUILD)/5_5_route.odb $(TOP_BUILD)/5_6_eco.spef flow/msc_top/eco.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS)
	STAGE_IN=$< STAGE_OUT=$@ SPEF=$(TOP_BUILD)/5_6_eco.spef \
	  ECO_SETUP_PASSES=$(TOP_ECO_SETUP_PASSES) ECO_SETUP_TNS_PCT=$(TOP_ECO_SETUP_TNS_PCT) \
	  $(call TOP_STAGE,flow/msc_top/eco.tcl,5_6_eco_func)
	@grep -E '^(eco|slack|stage)' $(TOP_LOGS)/5_6_eco_func.log | tail -24

$(TOP_BUILD)/5_6_eco.odb: $(TOP_BUILD)/5_6_eco_func.odb $(TOP_BUILD)/5_6_eco.spef flow/msc_top/eco_route.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS)
	STAGE_IN=$< STAGE_OUT=$@ SPEF=$(TOP_BUILD)/5_6_eco.spef \
	  ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(call TOP_STAGE,flow/msc_top/eco_route.tcl,5_6_eco)
	@grep -E '^(eco|slack|antenna|stage)|Number of violations' $(TOP_LOGS)/5_6_eco.log | tail -30

$(TOP_BUILD)/5_7_eco_fix.odb: $(TOP_BUILD)/5_6_eco.odb flow/msc_top/eco_fix.tcl $(TOP_COMMON) | $(KIT_LIBS_SS)
	STAGE_IN=$< STAGE_OUT=$@ DRC_IN=$(TOP_BUILD)/reports/5_6_eco_drc.rpt \
	  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(call TOP_STAGE,flow/msc_top/eco_fix.tcl,5_7_eco_fix)
	@grep -E '^(eco_fix|antenna|stage)|Number of violations' $(TOP_LOGS)/5_7_eco_fix.log | tail -16

$(TOP_BUILD)/5_5_route_fix.odb: $(TOP_BUILD)/5_5_route.odb flow/msc_top/eco_fix.tcl $(TOP_COMMON) | $(KIT_LIBS_SS)
	rm -f $(TOP_BUILD)/reports/5_5_route_fix_release.txt
	for attempt in 1 2 3; do \
	  STAGE_IN=$< STAGE_OUT=$@ DRC_IN=$(TOP_BUILD)/reports/5_route_drc.rpt \
	    ECO_RELEASE=$(TOP_BUILD)/reports/5_5_route_fix_release.txt ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	    THREADS=$(THREADS) $(OPENROAD_RUN) flow/msc_top/eco_fix.tcl > $(TOP_LOGS)/5_5_route_fix.log 2>&1 && break; \
	  grep -q '^eco_fix: route stopped at' $(TOP_LOGS)/5_5_route_fix.log && [ $$attempt -lt 3 ] \
	    || { tail -20 $(TOP_LOGS)/5_5_route_fix.log; exit 1; }; \
	  cp $(TOP_LOGS)/5_5_route_fix.log $(TOP_LOGS)/5_5_route_fix_attempt$$attempt.log; \
	done
	@grep -E '^(eco_fix|antenna|stage)|Number of violations' $(TOP_LOGS)/5_5_route_fix.log | tail -16

TOP_VT_GUARDS := $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_BUILD)/reports/5_8_vt_guard_$(mode)_$(corner).txt))

$(TOP_BUILD)/5_8_eco_vt_in.spef: $(TOP_ECO_ROUTED) flow/msc_top/extract.tcl $(TOP_COMMON)
	STAGE_IN=$< SPEF=$@.tmp $(call TOP_STAGE,flow/msc_top/extract.tcl,5_8_extract)
	@mv $@.tmp $@
	@grep -E '^stage' $(TOP_LOGS)/5_8_extract.log

$(TOP_BUILD)/reports/5_8_vt_guard_%.txt: $(TOP_ECO_ROUTED) $(TOP_BUILD)/5_8_eco_vt_in.spef flow/msc_top/eco_vt_guard.tcl $(TOP_SDC) $(TOP_COMMON) | $(KIT_LIBS)
	@mkdir -p $(TOP_BUILD)/reports
	STAGE_IN=$< SPEF=$(TOP_BUILD)/5_8_eco_vt_in.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  GUARD_OUT=$@ $(call TOP_STAGE,flow/msc_top/eco_vt_guard.tcl,5_8_vt_guard_$*)
	@grep -E '^(vt_guard|stage)' $(TOP_LOGS)/5_8_vt_guard_$*.log

$(TOP_BUILD)/5_8_eco_vt.odb: $(TOP_ECO_ROUTED) $(TOP_BUILD)/5_8_eco_vt_in.spef $(TOP_VT_GUARDS) flow/msc_top/eco_vt.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS_SS)
	STAGE_IN=$< STAGE_OUT=$@ SPEF=$(TOP_BUILD)/5_8_eco_vt_in.spef GUARD_FILES="$(TOP_VT_GUARDS)" \
	  ECO_VT_SHARE=$(TOP_ECO_VT_SHARE) ECO_VT_HOLD_MARGIN=$(TOP_ECO_VT_MARGIN) \
	  ECO_VT_PASSES=$(TOP_ECO_VT_PASSES) ECO_VT_PATHS=$(TOP_ECO_VT_PATHS) \
	  $(call TOP_STAGE,flow/msc_top/eco_vt.tcl,5_8_eco_vt)
	@grep -E '^(eco_vt|slack|cells|stage)' $(TOP_LOGS)/5_8_eco_vt.log | tail -24

TOP_VT_SETUP_GUARDS := $(TOP_BUILD)/reports/5_8_vt_guard_func_SS.txt $(TOP_BUILD)/reports/5_8_vt_guard_shift_SS.txt
TOP_VT_HOLD_VARS     = SPEF=$(TOP_BUILD)/5_8_eco_vt_in.spef SETUP_GUARDS="$(TOP_VT_SETUP_GUARDS)" \
  ECO_VT_SETUP_MARGIN=$(TOP_ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_TARGET=$(TOP_ECO_VT_HOLD_TARGET) \
  ECO_VT_HOLD_PASSES=$(TOP_ECO_VT_HOLD_PASSES)

$(TOP_BUILD)/5_9_vt_hold_shift.odb: $(TOP_BUILD)/5_8_eco_vt.odb flow/msc_top/eco_vt_hold.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS)
	STAGE_IN=$< STAGE_OUT=$@ MODE=shift $(TOP_VT_HOLD_VARS) \
	  SWAPS_IN=$(TOP_BUILD)/reports/5_8_eco_vt_swaps.txt SWAPS_OUT=$(TOP_BUILD)/reports/5_9_vt_hold_shift_swaps.txt \
	  $(call TOP_STAGE,flow/msc_top/eco_vt_hold.tcl,5_9_vt_hold_shift)
	@grep -E '^(eco_vt_hold|slack|cells|stage)' $(TOP_LOGS)/5_9_vt_hold_shift.log | tail -16

$(TOP_BUILD)/5_9_vt_hold.odb: $(TOP_BUILD)/5_9_vt_hold_shift.odb flow/msc_top/eco_vt_hold.tcl $(TOP_SDC) $(TOP_BACK_COMMON) | $(KIT_LIBS)
	STAGE_IN=$< STAGE_OUT=$@ MODE=func $(TOP_VT_HOLD_VARS) \
	  SWAPS_IN="$(TOP_BUILD)/reports/5_8_eco_vt_swaps.txt $(TOP_BUILD)/reports/5_9_vt_hold_shift_swaps.txt" \
	  SWAPS_OUT=$(TOP_BUILD)/reports/5_9_vt_hold_func_swaps.txt \
	  $(call TOP_STAGE,flow/msc_top/eco_vt_hold.tcl,5_9_vt_hold)
	@grep -E '^(eco_vt_hold|slack|cells|stage)' $(TOP_LOGS)/5_9_vt_hold.log | tail -24

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(TOP_BUILD)/6_final.odb: $(TOP_ROUTED) flow/msc_top/final.tcl $(TOP_COMMON) | $(KIT_LIBS)
	ROUTED_DB=$(TOP_ROUTED) $(call TOP_STAGE,flow/msc_top/final.tcl,6_final)
	@grep -E '^(checkpoint|stage)' $(TOP_LOGS)/6_final.log

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# Extracted timing of each mode in a session of its own, beside sign-off
top-final-timing: $(TOP_BUILD)/6_final.odb | $(KIT_LIBS)
	MODE=func $(call TOP_STAGE,flow/msc_top/final_timing.tcl,6_timing_func)
	MODE=shift $(call TOP_STAGE,flow/msc_top/final_timing.tcl,6_timing_shift)
	@grep -hE '^(slack|area|cells)' $(TOP_LOGS)/6_timing_func.log $(TOP_LOGS)/6_timing_shift.log

# The SRAMs are merged from the platform's layouts when it has them. The
# fakeregfile ships none, so fake* cells may stay empty.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb flow/msc_top/stream.py $(PORT_GDS)
	klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def -rd out_file=$(TOP_BUILD)/6_final.tmp.gds \
	  -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_CELL_GDS)" \
	  -rd block_gds="msc_port=$(PORT_GDS)" -rd allow_empty='fake.*' \
	  -r flow/msc_top/stream.py > $(TOP_LOGS)/6_stream.log 2>&1 || { tail -20 $(TOP_LOGS)/6_stream.log; exit 1; }
	@mv $(TOP_BUILD)/6_final.tmp.gds $@
	@grep -E '^stream' $(TOP_LOGS)/6_stream.log | tail -8

# ----------------------------------------------------------------------------
# Routed picture and sign-off
# ----------------------------------------------------------------------------

runs/msc_top_route.png: $(TOP_BUILD)/6_final.gds flow/msc_top/route_picture.py
	klayout -zz -rd gds=$< -rd image=$@ -rd zoom=runs/msc_top_route_zoom.png -r flow/msc_top/route_picture.py

TOP_SIGNOFF_OUT ?= build/top_signoff/full

top-signoff: $(TOP_BUILD)/6_final.gds
	@mkdir -p $(TOP_LOGS)
	$(SIGNOFF) run signoff/msc_top.toml --out $(TOP_SIGNOFF_OUT) > $(TOP_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -5 $(TOP_LOGS)/signoff.log; exit $$status

top-cts:     $(TOP_BUILD)/5_3_func.odb
top-groute:  $(TOP_BUILD)/5_4_groute.odb
top-route:   $(TOP_BUILD)/5_5_route.odb
top-eco:     $(TOP_BUILD)/5_6_eco.odb
top-eco-vt:  $(TOP_BUILD)/5_9_vt_hold.odb
top-final:   $(TOP_BUILD)/6_final.gds
top-picture: runs/msc_top_route.png

.PHONY: top-final-timing top-cts top-groute top-route top-eco top-eco-vt top-final top-picture top-signoff
