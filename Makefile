# fmb: build and check targets
BUILD ?= build
THREADS ?= 4
SIGNOFF := signoff run signoff/fmb.toml -j $(THREADS)
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: all ci test bench mutants early layout-checks

all: place

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk
include mk/flow.mk
include mk/route.mk
include mk/model.mk
include mk/checks.mk

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/mutants

# constraints and taps on the placed layout
early: $(BUILD)/place/fmb.def
	$(SIGNOFF) --early $(BUILD)/place/fmb.def --out $(SIGNOFF_DIR)/early

# legal placement, macros and supply connections on the placed layout
layout-checks: $(BUILD)/place/fmb.def
	$(SIGNOFF) --only placement,macros,grid --out $(SIGNOFF_DIR)/layout

# continuous integration
ci: bench mutants synth place layout-timing check-floorplan check-floorplan-broken early layout-checks \
  check-own check-own-broken equiv-layout equiv-layout-broken

test: ci
