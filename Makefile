# ============================================================================
# Makefile  SEARSPORT-MSC build, checks and CI targets
# ============================================================================

SHELL := /bin/bash

all: ci-port

include flow/common/kit.mk
include flow/msc_port/port.mk
-include flow/msc_top/top.mk
-include flow/signoff.mk

.PHONY: all

# Landing checks, as the CI entry runs them
ci:
	bash scripts/ci.sh

.PHONY: ci

# The bench at write-data FIFO depths 5 to 7, outside CI (tb/depths.sh)
bench-depths:
	bash tb/depths.sh 5 6 7

.PHONY: bench-depths

# Murphi protocol models, outside CI (apt package rumur)
model:
	$(MAKE) -C proto

.PHONY: model
