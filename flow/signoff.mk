# ============================================================================
# signoff.mk  Full rebuild, sign-off runs and the project's own checks
# ============================================================================

OWN_BUILD     ?= build/own_checks
SIGNOFF_BUILD ?= build/signoff
STA           ?= sta
OWN_THREADS   ?= 2

# Final views of each level. By default they are the ones that the sign-off
# run extracts from the routed databases.
TOP_FINAL_NETLIST  ?= $(SIGNOFF_BUILD)/msc_top/layout/final.v
PORT_FINAL_NETLIST ?= $(SIGNOFF_BUILD)/msc_port/layout/final.v
TOP_SPEF_DIR       ?= $(SIGNOFF_BUILD)/msc_top/parasitics
PORT_SPEF_DIR      ?= $(SIGNOFF_BUILD)/msc_port/parasitics
TOP_REPORT_JSON    ?= $(SIGNOFF_BUILD)/msc_top/report.json
PORT_REPORT_JSON   ?= $(SIGNOFF_BUILD)/msc_port/report.json
TOP_FINAL_DB       ?= $(TOP_BUILD)/6_final.odb
PORT_FINAL_DB      ?= $(PORT_BUILD)/6_final.odb
TOP_PLACED_DB      ?= $(TOP_BUILD)/4_place.odb
PORT_PLACED_DB     ?= $(PORT_BUILD)/4_1_global.odb

STA_RUN = $(STA) -no_init -exit

# Each check prints its verdict line last. A bad case must fail, and with
# the message that it names on its '# expect:' line.
define EXPECT_FAIL
expect=$$(sed -n 's/^# expect: //p' $(1)); \
if [ $$status -eq 0 ]; then echo "$(1): check passed on a bad input"; missed=1; \
elif ! grep -q -- "$$expect" $(2); then echo "$(1): failed without '$$expect', see $(2)"; missed=1; \
else echo "$(1): failed as expected ($$expect)"; fi
endef

# ----------------------------------------------------------------------------
# Flat timing, both modes at SS and FF, two sessions at a time
# ----------------------------------------------------------------------------

FLAT_RUNS  := func_SS func_FF shift_SS shift_FF
FLAT_INPUT  = TOP_NETLIST=$(TOP_FINAL_NETLIST) PORT_NETLIST=$(PORT_FINAL_NETLIST) \
              TOP_SPEF=$(TOP_SPEF_DIR)/$(2).spef PORT_SPEF=$(PORT_SPEF_DIR)/$(2).spef \
              FLAT_MODE=$(1) FLAT_CORNER=$(2)

flat-timing-%: | $(KIT_LIBS)
	@mkdir -p $(OWN_BUILD)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  log=$(OWN_BUILD)/flat_timing_$*.log; \
	  $(call FLAT_INPUT,$$mode,$$corner) $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(clock|[a-z0-9]+ +[-0-9.]+ +[-0-9.]+$$|all paths|parasitics|CHECK FAIL|FLAT TIMING)' $$log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FLAT TIMING' $$log; then \
	    echo "FLAT TIMING FAIL: $$mode $$corner stopped, see $$log"; tail -5 $$log; fi; \
	  exit $$status

flat-timing:
	@$(MAKE) --no-print-directory -k -j$(OWN_THREADS) $(addprefix flat-timing-,$(FLAT_RUNS)) \
	  && echo "FLAT TIMING PASS: every mode and corner" \
	  || { echo "FLAT TIMING FAIL: see $(OWN_BUILD)/flat_timing_*.log"; exit 1; }

# A case runs in func at SS unless its '# mode:' line names shift.
FLAT_CASES := $(sort $(wildcard tests/cases/flat_timing_*.tcl))

flat-timing-bad: | $(KIT_LIBS)
	@mkdir -p $(OWN_BUILD)
	@missed=0; for case in $(FLAT_CASES); do \
	  log=$(OWN_BUILD)/$$(basename $$case .tcl).log; \
	  mode=$$(sed -n 's/^# mode: //p' $$case); mode=$${mode:-func}; \
	  CHECK_CASE=$$case $(call FLAT_INPUT,$$mode,SS) $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  $(call EXPECT_FAIL,$$case,$$log); \
	done; exit $$missed

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-shift-port:
	python3 scripts/scan_shift.py --level msc_port --netlist $(PORT_FINAL_NETLIST) \
	  --out $(OWN_BUILD)/scan_shift_port --threads $(OWN_THREADS)

scan-shift-top:
	python3 scripts/scan_shift.py --level msc_top --netlist $(TOP_FINAL_NETLIST) \
	  --port-netlist $(PORT_FINAL_NETLIST) --out $(OWN_BUILD)/scan_shift_top --threads $(OWN_THREADS)

scan-shift:
	@status=0; \
	  $(MAKE) --no-print-directory scan-shift-port || status=1; \
	  $(MAKE) --no-print-directory scan-shift-top || status=1; \
	  exit $$status

SCAN_CASES := $(sort $(wildcard tests/cases/scan_shift_*.py))

scan-shift-bad:
	@mkdir -p $(OWN_BUILD)
	@missed=0; for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .py); log=$(OWN_BUILD)/$$name.log; \
	  python3 scripts/scan_shift.py --level msc_port --netlist $(PORT_FINAL_NETLIST) \
	    --out $(OWN_BUILD)/$$name --case $$case --threads $(OWN_THREADS) > $$log 2>&1; status=$$?; \
	  $(call EXPECT_FAIL,$$case,$$log); \
	done; exit $$missed

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

reset-x:
	python3 scripts/reset_x.py --out $(OWN_BUILD)/reset_x

RESET_CASES := $(sort $(wildcard tests/cases/reset_x_*.py))

reset-x-bad:
	@mkdir -p $(OWN_BUILD)
	@missed=0; for case in $(RESET_CASES); do \
	  name=$$(basename $$case .py); log=$(OWN_BUILD)/$$name.log; \
	  python3 scripts/reset_x.py --out $(OWN_BUILD)/$$name --case $$case > $$log 2>&1; status=$$?; \
	  $(call EXPECT_FAIL,$$case,$$log); \
	done; exit $$missed

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

targets-msc_port targets-msc_top: targets-%:
	@mkdir -p $(OWN_BUILD)
	@if [ $* = msc_top ]; then final=$(TOP_FINAL_DB); placed=$(TOP_PLACED_DB); \
	  else final=$(PORT_FINAL_DB); placed=$(PORT_PLACED_DB); fi; \
	  log=$(OWN_BUILD)/targets_$*.log; \
	  TARGET_LEVEL=$* FINAL_DB=$$final PLACED_DB=$$placed HOLD_REPORT=$(OWN_BUILD)/hold_buffers_$*.rpt \
	    $(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/targets.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(target|channel|routed|hold-buffer|CHECK FAIL|TARGETS)' $$log; \
	  if [ $$status -ne 0 ] && ! grep -q '^TARGETS' $$log; then \
	    echo "TARGETS FAIL: $* stopped, see $$log"; tail -5 $$log; fi; \
	  exit $$status

# Insertion and skew of the functional clocks, and of tclk in shift
flat-clocks-func flat-clocks-shift: flat-clocks-%: | $(KIT_LIBS_SS)
	@mkdir -p $(OWN_BUILD)
	@log=$(OWN_BUILD)/flat_clocks_$*.log; \
	  $(call FLAT_INPUT,$*,SS) $(STA_RUN) scripts/flat_clocks.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(clock|CHECK FAIL|FLAT CLOCKS)' $$log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FLAT CLOCKS' $$log; then \
	    echo "FLAT CLOCKS FAIL: $* stopped, see $$log"; tail -5 $$log; fi; \
	  exit $$status

targets-clocks:
	@$(MAKE) --no-print-directory -k -j$(OWN_THREADS) flat-clocks-func flat-clocks-shift

targets-latency:
	python3 scripts/hit_latency.py --out $(OWN_BUILD)/hit_latency $(if $(CHECK_CASE),--case $(CHECK_CASE))

targets-ir:
	python3 scripts/ir_split.py --top $(TOP_REPORT_JSON) --partition $(PORT_REPORT_JSON) \
	  $(if $(CHECK_CASE),--case $(CHECK_CASE))

TARGET_PARTS := targets-msc_port targets-msc_top targets-clocks targets-latency targets-ir

targets:
	@status=0; \
	  for part in $(TARGET_PARTS); do $(MAKE) --no-print-directory $$part || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "TARGETS PASS: every level"; else echo "TARGETS FAIL"; fi; \
	  exit $$status

# Each case names the part it spoils on its '# part:' line.
TARGET_CASES := $(sort $(wildcard tests/cases/targets_* tests/cases/flat_clocks_* tests/cases/hit_latency_* \
                                  tests/cases/ir_split_*))

targets-bad:
	@mkdir -p $(OWN_BUILD)
	@missed=0; for case in $(TARGET_CASES); do \
	  part=$$(sed -n 's/^# part: //p' $$case); log=$(OWN_BUILD)/$$(basename $${case%.*}).log; \
	  CHECK_CASE=$$case $(MAKE) --no-print-directory $$part OWN_BUILD=$(OWN_BUILD)/bad > $$log 2>&1; status=$$?; \
	  $(call EXPECT_FAIL,$$case,$$log); \
	done; exit $$missed

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

OWN_CHECKS := flat-timing scan-shift reset-x targets

own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	  exit $$status

own-checks-bad:
	@status=0; \
	  for check in $(addsuffix -bad,$(OWN_CHECKS)); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS, then signed off in full, partition first,
# and the own checks run on what the sign-off runs extracted. A failing
# step stops nothing after it, so one run lists every miss.
signoff:
	@mkdir -p $(SIGNOFF_BUILD); status=0; \
	  $(MAKE) --no-print-directory $(SIGNOFF_STAGES) || status=1; \
	  for level in msc_port msc_top; do \
	    $(SIGNOFF) run signoff/$$level.toml > $(SIGNOFF_BUILD)/$$level.log 2>&1 || status=1; \
	    tail -1 $(SIGNOFF_BUILD)/$$level.log; \
	  done; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status

SIGNOFF_STAGES ?= port-final port-views top-final

.PHONY: flat-timing flat-timing-bad scan-shift scan-shift-port scan-shift-top scan-shift-bad reset-x reset-x-bad \
        targets targets-msc_port targets-msc_top targets-clocks flat-clocks-func flat-clocks-shift targets-latency targets-ir targets-bad \
        own-checks own-checks-bad signoff
