# fmb: build and check targets
BUILD ?= build
THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run signoff/fmb.toml -j $(SIGNOFF_JOBS)
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: all ci test bench mutants early layout-checks equiv-final signoff reset-power whole-power power-record release release-views

all: place

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk
include mk/flow.mk
include mk/route.mk
include mk/views.mk
include mk/model.mk
include mk/checks.mk
include mk/spares.mk
include mk/ci.mk
include mk/eco.mk

# sign-off groups that need only the sources
# The bench report is redone on every call, because the checks read sources
# that no rule lists. The latency check reads it.
bench: $(SIGNOFF_DIR)/bench/report.json

$(SIGNOFF_DIR)/bench/report.json: FORCE
	$(SIGNOFF) --only lock,design,bench,coverage --out $(SIGNOFF_DIR)/bench

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/mutants

# constraints and taps on the placed layout
early: $(BUILD)/place/fmb.def
	$(SIGNOFF) --early $(BUILD)/place/fmb.def --out $(SIGNOFF_DIR)/early

# legal placement, macros, supply connections, routing, slack and electrical
# limits on the routed layout
layout-checks: $(BUILD)/final/fmb.def $(BUILD)/final/fmb.gds
	$(SIGNOFF) --only placement,macros,grid,routing,antenna,slack,electrical --out $(SIGNOFF_DIR)/layout

# the last netlist of the flow against the RTL
equiv-final: $(BUILD)/final/fmb.odb
	$(MAKE) equiv-layout EQUIV_LAYOUT=$(BUILD)/final/fmb.odb

# continuous integration, side by side (mk/ci.mk)
ci:
	$(MAKE) $(CI_FLAGS) $(CI_TARGETS)

test: ci

# every result from a clean checkout: the hand-off views, the whole sign-off and
# the project's own checks
# The own checks run whatever the verdict, and take the load latency from the
# whole run's bench figures. RECORD=1 writes the run's figures into runs/signoff.csv.
signoff: gds final-clock-report check-views check-abstract
	status=0; $(SIGNOFF) $(if $(RELEASE),--release) $(if $(RECORD),--record) --out $(SIGNOFF_DIR)/fmb || status=1; \
	$(MAKE) check-own LATENCY_SOURCE=$(SIGNOFF_DIR)/fmb/report.json || status=1; \
	exit $$status

# static drop while a core reset clocks all 35 macros, on the routed layout
reset-power: $(BUILD)/final/fmb.def $(BUILD)/final/fmb.gds
	signoff run signoff/fmb_reset_power.toml -j $(SIGNOFF_JOBS) --only power,ir --out $(SIGNOFF_DIR)/fmb-reset

# power of the whole workload run, as release 1.0 stated it
whole-power: $(BUILD)/final/fmb.def $(BUILD)/final/fmb.gds
	signoff run signoff/fmb_whole_power.toml -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_DIR)/fmb-whole

# power by group and the flip-flops by unit, from the instance table of a power run
POWER_RUN ?= $(SIGNOFF_DIR)/fmb

power-record:
	tclsh scripts/power_record.tcl $(POWER_RUN)/power $(POWER_RUN)/activity/activity.tcl

# the release run: the same, under the release bars, with nothing open
release:
	$(MAKE) signoff RELEASE=1

# the views that a release delivers, copied from a build of the signed-off layout
RELEASED_VIEWS := fmb.lef fmb_SS.lib fmb_TT.lib fmb_FF.lib fmb_pins.csv

release-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS)) views/
