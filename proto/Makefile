# ============================================================================
# Makefile  Murphi protocol models, generation and check
# ============================================================================

BUILD  := $(abspath $(CURDIR)/../build/proto)
LIMIT  := 300
RUMUR  := rumur --threads 4 --pack-state off --colour off
CC     := cc
CFLAGS := -O2 -mcx16

MODELS := msc_msg msc_pipe

# Broken variants and the D7 witness: model, BUG value, error text the run
# must report
BROKEN := msc_msg:1:invariant..single.writer..failed \
          msc_msg:2:read.returns.stale.data \
          msc_msg:3:invariant..cache.data..failed \
          msc_msg:4:deadlock \
          msc_msg:5:deadlock \
          msc_msg:6:deadlock \
          msc_msg:7:invariant..cache.data..failed \
          msc_msg:8:invariant..D7.order.not.reached..failed \
          msc_pipe:4:invariant..no.way.reserved.twice..failed

.PHONY: all tool models broken clean

all: models broken

tool:
	@command -v rumur >/dev/null || { echo "rumur not found, install the apt package rumur"; exit 1; }

models: tool $(MODELS:%=$(BUILD)/%.pass)

# Each model is copied with its BUG constant set, so the design and the
# broken variants come from the one source file.
$(BUILD)/%.pass: %.m
	@mkdir -p $(BUILD)
	sed -E 's/^(  BUG +): [0-9]+;/\1: 0;/' $< > $(BUILD)/$*_0.m
	$(RUMUR) --output $(BUILD)/$*_0.c $(BUILD)/$*_0.m
	$(CC) $(CFLAGS) -o $(BUILD)/$*_0 $(BUILD)/$*_0.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$*_0 > $(BUILD)/$*_0.log 2>&1; rc=$$?; \
	echo "$* exit $$rc after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*_0.time; \
	grep -A2 "State Space Explored" $(BUILD)/$*_0.log | tail -1; \
	if [ $$rc -eq 124 ]; then echo "$*: time limit of $(LIMIT) s reached"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*_0.log; then \
	  grep -A3 "error trace for" $(BUILD)/$*_0.log; echo "$*: FAIL"; exit 1; fi
	@touch $@

broken: tool
	@mkdir -p $(BUILD)
	@for case in $(BROKEN); do \
	  model=$${case%%:*}; rest=$${case#*:}; bug=$${rest%%:*}; text=$${rest#*:}; \
	  name=$${model}_$$bug; \
	  sed -E "s/^(  BUG +): [0-9]+;/\1: $$bug;/" $$model.m > $(BUILD)/$$name.m || exit 1; \
	  $(RUMUR) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] || ! grep -q -E "$$text" $(BUILD)/$$name.log; then \
	    echo "$$name: broken variant not caught"; exit 1; fi; \
	  echo "$$name: caught as expected ($$(grep -m1 -E "$$text" $(BUILD)/$$name.log | sed 's/^[[:space:]]*//'))"; \
	done

clean:
	rm -rf $(BUILD)
