# ============================================================================
# port.mk  Port partition stages, checks and CI targets
# ============================================================================

# A study can build elsewhere, or from another copy of the RTL, through the
# environment (PORT_BUILD, PORT_RTL), which the locked sub-make inherits.
PORT_BUILD  ?= build/msc_port
PORT_LOGS   := $(PORT_BUILD)/logs
PORT_RTL    ?= rtl/msc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
export PORT_BUILD
PORT_SDC    := sdc/msc_port_func.sdc sdc/msc_port_shift.sdc
PORT_COMMON := flow/common/kit.tcl flow/common/pins.tcl flow/common/scan.tcl flow/msc_port/settings.tcl

# Shortest clock of the partition (hclk), for ABC's delay target
PORT_PERIOD_PS := 1000

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PORT_BUILD)/1_synth.v: $(PORT_RTL) flow/common/synth.tcl | $(KIT_LIBS_SS)
	@mkdir -p $(PORT_LOGS)
	SYNTH_TOP=msc_port SYNTH_FILES="$(PORT_RTL)" SYNTH_NETLIST=$@.tmp SYNTH_MEMORY_WORDS=1 \
	  SYNTH_REPORTS=$(PORT_BUILD)/reports SYNTH_PERIOD_PS=$(PORT_PERIOD_PS) THREADS=$(THREADS) \
	  $(YOSYS) -c flow/common/synth.tcl > $(PORT_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/1_synth.log; exit 1; }
	@mv $@.tmp $@
	@awk '$$NF == "msc_port" && $$1 ~ /^[0-9]+$$/ && !cells {cells = $$1} \
	  /Chip area for top module/ {area = $$NF} END {print "synthesized cells " cells ", area " area " um2"}' \
	  $(PORT_BUILD)/reports/synth_stat.txt

$(PORT_BUILD)/2_floorplan.odb: $(PORT_BUILD)/1_synth.v flow/msc_port/floorplan.tcl $(PORT_SDC) $(PORT_COMMON) | $(KIT_LIBS_SS)
	$(OPENROAD_RUN) flow/msc_port/floorplan.tcl > $(PORT_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/2_floorplan.log; exit 1; }
	@grep -E '^(outline|pin slots|scan swap|stage)' $(PORT_LOGS)/2_floorplan.log

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/2_floorplan.odb flow/msc_port/pdn.tcl $(PORT_COMMON)
	$(OPENROAD_RUN) flow/msc_port/pdn.tcl > $(PORT_LOGS)/3_pdn.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/3_pdn.log; exit 1; }
	@grep -E '^stage' $(PORT_LOGS)/3_pdn.log

$(PORT_BUILD)/4_place.odb: $(PORT_BUILD)/3_pdn.odb flow/msc_port/place.tcl $(PORT_SDC) $(PORT_COMMON) | $(KIT_LIBS_SS)
	$(OPENROAD_RUN) flow/msc_port/place.tcl > $(PORT_LOGS)/4_place.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/4_place.log; exit 1; }
	@grep -E '^(scan chain|stage|worst slack|tns|Design area|cells)' $(PORT_LOGS)/4_place.log

# Clock trees, then repair in shift, in the functional mode and in shift
# again, each mode in a session of its own at SS and FF
PORT_REPAIR = flow/msc_port/repair.tcl flow/msc_port/hold_report.tcl $(PORT_SDC) $(PORT_COMMON)

$(PORT_BUILD)/5_1_cts.odb: $(PORT_BUILD)/4_place.odb flow/msc_port/cts.tcl $(PORT_SDC) $(PORT_COMMON) | $(KIT_LIBS)
	$(OPENROAD_RUN) flow/msc_port/cts.tcl > $(PORT_LOGS)/5_1_cts.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/5_1_cts.log; exit 1; }
	@grep -E '^(scan chain|stage cts|worst slack)' $(PORT_LOGS)/5_1_cts.log

$(PORT_BUILD)/5_2_shift.odb: $(PORT_BUILD)/5_1_cts.odb $(PORT_REPAIR) | $(KIT_LIBS)
	MODE=shift STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD_RUN) flow/msc_port/repair.tcl > $(PORT_LOGS)/5_2_shift.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/5_2_shift.log; exit 1; }
	@grep -E '^(shift|scan chains|hold buffers|stage repair|worst slack|cells)' $(PORT_LOGS)/5_2_shift.log

$(PORT_BUILD)/5_3_func.odb: $(PORT_BUILD)/5_2_shift.odb $(PORT_REPAIR) | $(KIT_LIBS)
	MODE=func STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD_RUN) flow/msc_port/repair.tcl > $(PORT_LOGS)/5_3_func.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/5_3_func.log; exit 1; }
	@grep -E '^(scan chains|hold buffers|stage repair|worst slack|cells)' $(PORT_LOGS)/5_3_func.log

$(PORT_BUILD)/5_cts.odb: $(PORT_BUILD)/5_3_func.odb $(PORT_REPAIR) | $(KIT_LIBS)
	MODE=shift STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD_RUN) flow/msc_port/repair.tcl > $(PORT_LOGS)/5_4_shift.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/5_4_shift.log; exit 1; }
	@grep -E '^(shift|scan chains|hold buffers|stage repair|worst slack|cells)' $(PORT_LOGS)/5_4_shift.log

$(PORT_BUILD)/6_2_droute.odb: $(PORT_BUILD)/5_cts.odb flow/msc_port/route.tcl $(PORT_SDC) $(PORT_COMMON) | $(KIT_LIBS)
	@mkdir -p $(PORT_BUILD)/reports
	$(OPENROAD_RUN) flow/msc_port/route.tcl > $(PORT_LOGS)/6_route.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/6_route.log; exit 1; }
	@grep -E '^(stage|worst slack|tns)|^Total  |Number of violations' $(PORT_LOGS)/6_route.log | tail -12

# Hold repair on the extracted wires, shift first, then the functional mode.
# Each stage extracts its input in a session of its own.
PORT_ECO = flow/msc_port/extract.tcl flow/msc_port/eco.tcl flow/msc_port/hold_report.tcl $(PORT_SDC) $(PORT_COMMON)

define PORT_ECO_STAGE
	STAGE_IN=$< SPEF=$(PORT_BUILD)/reports/eco_$(1).spef $(OPENROAD_RUN) flow/msc_port/extract.tcl \
	  > $(PORT_LOGS)/$(2)_extract.log 2>&1 || { tail -20 $(PORT_LOGS)/$(2)_extract.log; exit 1; }
	rm -f $(PORT_BUILD)/reports/eco_$(1)_release.txt
	for attempt in 1 2 3; do \
	  MODE=$(1) STAGE_IN=$< STAGE_OUT=$@ SPEF=$(PORT_BUILD)/reports/eco_$(1).spef \
	    ECO_RELEASE=$(PORT_BUILD)/reports/eco_$(1)_release.txt \
	    $(OPENROAD_RUN) flow/msc_port/eco.tcl > $(PORT_LOGS)/$(2).log 2>&1 && break; \
	  grep -q '^eco $(1): route stopped at' $(PORT_LOGS)/$(2).log && [ $$attempt -lt 3 ] \
	    || { tail -20 $(PORT_LOGS)/$(2).log; exit 1; }; \
	  cp $(PORT_LOGS)/$(2).log $(PORT_LOGS)/$(2)_attempt$$attempt.log; \
	done
	@grep -E '^(eco|hold buffers|stage eco|worst slack)|Number of violations' $(PORT_LOGS)/$(2).log | tail -8
endef

$(PORT_BUILD)/6_3_eco_shift.odb: $(PORT_BUILD)/6_2_droute.odb $(PORT_ECO) | $(KIT_LIBS)
	$(call PORT_ECO_STAGE,shift,6_3_eco_shift)

$(PORT_BUILD)/6_route.odb: $(PORT_BUILD)/6_3_eco_shift.odb $(PORT_ECO) | $(KIT_LIBS)
	$(call PORT_ECO_STAGE,func,6_4_eco_func)

# Hold buffers on failing functional setup paths come off where shift hold
# can spare them (unhold_list.tcl, unhold.tcl).
PORT_UNHOLD = flow/msc_port/extract.tcl flow/msc_port/unhold_list.tcl flow/msc_port/unhold.tcl $(PORT_SDC) $(PORT_COMMON)

$(PORT_BUILD)/6_5_unhold.odb: $(PORT_BUILD)/6_route.odb $(PORT_UNHOLD) | $(KIT_LIBS)
	STAGE_IN=$< SPEF=$(PORT_BUILD)/reports/unhold.spef $(OPENROAD_RUN) flow/msc_port/extract.tcl \
	  > $(PORT_LOGS)/6_5_unhold_extract.log 2>&1 || { tail -20 $(PORT_LOGS)/6_5_unhold_extract.log; exit 1; }
	STAGE_IN=$< SPEF=$(PORT_BUILD)/reports/unhold.spef UNHOLD_LIST=$(PORT_BUILD)/reports/unhold_list.txt \
	  $(OPENROAD_RUN) flow/msc_port/unhold_list.tcl > $(PORT_LOGS)/6_5_unhold_list.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/6_5_unhold_list.log; exit 1; }
	STAGE_IN=$< STAGE_OUT=$@ SPEF=$(PORT_BUILD)/reports/unhold.spef UNHOLD_LIST=$(PORT_BUILD)/reports/unhold_list.txt \
	  $(OPENROAD_RUN) flow/msc_port/unhold.tcl > $(PORT_LOGS)/6_5_unhold.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/6_5_unhold.log; exit 1; }
	@grep -hE '^unhold' $(PORT_LOGS)/6_5_unhold_list.log $(PORT_LOGS)/6_5_unhold.log

$(PORT_BUILD)/6_final.odb: $(PORT_BUILD)/6_5_unhold.odb flow/msc_port/final.tcl flow/msc_port/hold_report.tcl $(PORT_COMMON)
	$(OPENROAD_RUN) flow/msc_port/final.tcl > $(PORT_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/6_final.log; exit 1; }
	@grep -E '^(stage|cells)' $(PORT_LOGS)/6_final.log

$(PORT_BUILD)/6_final.def: $(PORT_BUILD)/6_final.odb

# The platform's layer map and cell layouts are read where they are installed.
# The DEF is written with the database and has no recipe of its own, so
# make may keep its old date: the GDS follows the database as well.
$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/6_final.odb $(PORT_BUILD)/6_final.def flow/msc_port/gds.py
	klayout -zz -rd in_def=$(PORT_BUILD)/6_final.def -rd out_gds=$(PORT_BUILD)/6_final.tmp.gds -rd design_name=msc_port -r flow/msc_port/gds.py \
	  > $(PORT_LOGS)/6_gds.log 2>&1 || { tail -20 $(PORT_LOGS)/6_gds.log; exit 1; }
	@mv $(PORT_BUILD)/6_final.tmp.gds $@
	@grep -E '^gds' $(PORT_LOGS)/6_gds.log

# CI runs several targets at once that share the placed database. Each takes
# the build lock and then lets a sub-make decide what is out of date, so a
# stage is built once.
PORT_LOCKED = @mkdir -p $(PORT_LOGS) && flock $(PORT_BUILD)/.flow.lock $(MAKE) --no-print-directory

port-synth:
	$(PORT_LOCKED) $(PORT_BUILD)/1_synth.v
port-floorplan:
	$(PORT_LOCKED) $(PORT_BUILD)/2_floorplan.odb
port-pdn:
	$(PORT_LOCKED) $(PORT_BUILD)/3_pdn.odb
port-place:
	$(PORT_LOCKED) $(PORT_BUILD)/4_place.odb
port-cts:
	$(PORT_LOCKED) $(PORT_BUILD)/5_cts.odb
port-route:
	$(PORT_LOCKED) $(PORT_BUILD)/6_route.odb
port-final:
	$(PORT_LOCKED) $(PORT_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Placed timing at SS, both modes
# ----------------------------------------------------------------------------

port-timing: port-place | $(KIT_LIBS_SS)
	MODE=func  $(OPENROAD_RUN) flow/msc_port/report_timing.tcl > $(PORT_LOGS)/5_timing_func.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/5_timing_func.log; exit 1; }
	MODE=shift $(OPENROAD_RUN) flow/msc_port/report_timing.tcl > $(PORT_LOGS)/5_timing_shift.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/5_timing_shift.log; exit 1; }
	@grep -hE '^(clock|mode)' $(PORT_LOGS)/5_timing_func.log $(PORT_LOGS)/5_timing_shift.log

# ----------------------------------------------------------------------------
# Timing of a later stage, both modes at SS and FF
# ----------------------------------------------------------------------------

# make port-report PORT_STAGE=6_final (or 5_cts, 6_route); routed stages are
# extracted with the platform's rules.
PORT_STAGE ?= 6_final

port-report: | $(KIT_LIBS)
	@for mode in func shift; do for corner in SS FF; do \
	  log=$(PORT_LOGS)/report_$(PORT_STAGE)_$${mode}_$${corner}.log; \
	  STAGE=$(PORT_STAGE) MODE=$$mode CORNER=$$corner $(OPENROAD_RUN) flow/msc_port/report_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -hE '^(clock|mode|insertion)' $$log; \
	done; done

# ----------------------------------------------------------------------------
# Timing views for the top and sign-off
# ----------------------------------------------------------------------------

# The top's own rules write the views, one corner a session, here from the
# final database and the constraints without port drivers.
PORT_VIEWS := $(PORT_BUILD)/views

port-views: port-final
	$(MAKE) --no-print-directory top-abstract TOP_ABSTRACT=$(PORT_VIEWS) TOP_LOGS=$(PORT_LOGS) \
	  PORT_VIEW_DB=$(PORT_BUILD)/6_final.odb PORT_VIEW_SDC=sdc/msc_port_view.sdc
	@ls -l $(PORT_VIEWS)/msc_port.lef $(PORT_VIEWS)/*/msc_port.lib

PORT_SIGNOFF_OUT ?= build/port_signoff/full

port-signoff: port-final
	$(SIGNOFF) run signoff/msc_port.toml --out $(PORT_SIGNOFF_OUT) > $(PORT_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -5 $(PORT_LOGS)/signoff.log; exit $$status

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed partition
# ----------------------------------------------------------------------------

PORT_PICTURE := runs/msc_port_place.png

port-picture: port-place
	$(OPENROAD_RUN) flow/msc_port/picture.tcl > $(PORT_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/picture.log; exit 1; }
	klayout -zz -rd boxes=$(PORT_BUILD)/picture/boxes.txt -rd image=$(PORT_PICTURE) -r flow/msc_port/picture.py
	@ls -l $(PORT_PICTURE)

PORT_ROUTE_PICTURE := runs/msc_port_route.png

port-route-picture: port-final
	klayout -zz -rd gds=$(PORT_BUILD)/6_final.gds -rd image=$(PORT_ROUTE_PICTURE) -r flow/msc_port/picture.py
	@ls -l $(PORT_ROUTE_PICTURE)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints, supplies and macros of the placed partition in both modes
PORT_CI_CHECK = MODE=$(1) $(OPENROAD_RUN) flow/msc_port/ci_checks.tcl > $(2) 2>&1; \
  status=$$?; grep -E '^(check|CHECK)' $(2); \
  if grep -E 'STA-[0-9]+.*(not found|matches nothing)' $(2); then \
    echo "CHECK FAIL: a constraint names an object that does not exist"; status=1; fi; \
  [ $$status -eq 0 ]

port-ci-checks: port-place | $(KIT_LIBS_SS)
	@$(call PORT_CI_CHECK,func,$(PORT_LOGS)/ci_checks_func.log)
	@$(call PORT_CI_CHECK,shift,$(PORT_LOGS)/ci_checks_shift.log)

# The same checks on spoiled constraints must fail.
CI_CASES := $(sort $(wildcard tests/cases/ci_checks_*.tcl))

port-ci-checks-bad: port-place | $(KIT_LIBS_SS)
	@for case in $(CI_CASES); do \
	  log=$(PORT_LOGS)/$$(basename $$case .tcl).log; \
	  if CHECK_CASE=$$case MODE=func $(OPENROAD_RUN) flow/msc_port/ci_checks.tcl > $$log 2>&1 \
	     && ! grep -qE 'STA-[0-9]+.*(not found|matches nothing)' $$log; then \
	    echo "$$case: checks passed on a bad input"; exit 1; fi; \
	  echo "$$case: failed as expected"; grep -m3 -E 'CHECK FAIL|STA-[0-9]+.*not found' $$log; \
	done

port-early: port-place
	$(SIGNOFF) run signoff/msc_port.toml --early $(PORT_BUILD)/4_place.odb > $(PORT_LOGS)/early.log 2>&1; \
	  status=$$?; tail -3 $(PORT_LOGS)/early.log; exit $$status

check-floorplan: port-place | $(KIT_LIBS_SS)
	$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(PORT_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check|CHECK)' $(PORT_LOGS)/check_floorplan.log; exit $$status

# Each case in tests/cases/ spoils the placed design or the settings and
# must make the check fail with the message that the case names.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/check_floorplan_*.tcl))

check-floorplan-bad: port-place | $(KIT_LIBS_SS)
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(PORT_LOGS)/$$(basename $$case .tcl).log; \
	  if CHECK_CASE=$$case $(OPENROAD_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: check passed on a bad input"; exit 1; fi; \
	  if ! grep -q "CHECK FAIL: $$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; fi; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

# The checks read the placed database side by side, two at a time.
ci-port: port-place
	@$(MAKE) --no-print-directory -j2 port-ci-checks port-ci-checks-bad port-early check-floorplan

.PHONY: port-synth port-floorplan port-pdn port-place port-cts port-route port-final port-report port-views port-signoff port-route-picture port-timing port-picture port-ci-checks port-ci-checks-bad port-early \
        check-floorplan check-floorplan-bad ci-port
