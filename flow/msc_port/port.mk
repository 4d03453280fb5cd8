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
	SYNTH_TOP=msc_port SYNTH_FILES="$(PORT_RTL)" SYNTH_NETLIST=$@.tmp \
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
# Picture of the placed partition
# ----------------------------------------------------------------------------

PORT_PICTURE := runs/msc_port_place.png

port-picture: port-place
	$(OPENROAD_RUN) flow/msc_port/picture.tcl > $(PORT_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/picture.log; exit 1; }
	klayout -zz -rd boxes=$(PORT_BUILD)/picture/boxes.txt -rd image=$(PORT_PICTURE) -r flow/msc_port/picture.py
	@ls -l $(PORT_PICTURE)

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

.PHONY: port-synth port-floorplan port-pdn port-place port-timing port-picture port-ci-checks port-ci-checks-bad port-early \
        check-floorplan check-floorplan-bad ci-port
