# fmb: build and check targets
BUILD ?= build
THREADS ?= 4
# floorplan choices from flow/layouts/$(LAYOUT).tcl
LAYOUT ?= fmb
export LAYOUT
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run signoff/fmb.toml -j $(SIGNOFF_JOBS)
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: all ci test bench mutants early layout-checks equiv-final signoff reset-power whole-power power-record \
  drop-record drop-record-broken release release-views

all: place

include mk/reference.mk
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
include mk/n50.mk
include mk/n50_checks.mk

# sign-off groups that need only the sources
# The bench report is redone on every call, because the checks read sources
# that no rule lists. The latency check reads it.
bench: $(SIGNOFF_DIR)/bench/report.json

$(SIGNOFF_DIR)/bench/report.json: $(SIGNOFF_DESIGN) FORCE
	$(SIGNOFF) --only lock,design,bench,coverage --out $(SIGNOFF_DIR)/bench

mutants: $(SIGNOFF_DESIGN)
	$(SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/mutants

# constraints and taps on the placed layout
early: $(BUILD)/place/fmb.def $(SIGNOFF_DESIGN)
	$(SIGNOFF) --early $(BUILD)/place/fmb.def --out $(SIGNOFF_DIR)/early

# legal placement, macros, supply connections, routing, slack and electrical
# limits on the routed layout
layout-checks: $(BUILD)/final/fmb.def $(BUILD)/final/fmb.gds $(SIGNOFF_DESIGN)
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
signoff: gds final-clock-report check-views check-abstract $(SIGNOFF_DESIGN)
	status=0; $(SIGNOFF) $(if $(RELEASE),--release) $(if $(RECORD),--record) --out $(SIGNOFF_DIR)/fmb || status=1; \
	$(MAKE) check-own LATENCY_SOURCE=$(SIGNOFF_DIR)/fmb/report.json || status=1; \
	exit $$status

# static drop while a core reset clocks all 35 macros, on the routed layout
reset-power: $(BUILD)/final/fmb.def $(BUILD)/final/fmb.gds $(SIGNOFF_DESIGN)
	signoff run signoff/fmb_reset_power.toml -j $(SIGNOFF_JOBS) --only power,ir --out $(SIGNOFF_DIR)/fmb-reset

# power of the whole workload run, as release 1.0 stated it
whole-power: $(BUILD)/final/fmb.def $(BUILD)/final/fmb.gds $(SIGNOFF_DESIGN)
	signoff run signoff/fmb_whole_power.toml -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_DIR)/fmb-whole

# power by group and the flip-flops by unit, from the instance table of a power run
POWER_RUN ?= $(SIGNOFF_DIR)/fmb

power-record:
	tclsh scripts/power_record.tcl $(POWER_RUN)/power $(POWER_RUN)/activity/activity.tcl

# worst static drop of each rail and where it lies, from the ir, power and
# layout folders of the same run
DROP_RECORD = DROP_RUN=$(1) $(CHECK_OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/drop_record.tcl

drop-record:
	$(call DROP_RECORD,$(POWER_RUN))

# The record must stop with exit code 2, for the named reason, on a run
# without the ground rail's files and on one whose node file is cut.
DROP_CASES := missing_rail:VSS.log cut_nodes:fields
DROP_BROKEN_DIR := $(BROKEN_DIR)/drop

drop-record-broken: tests/cases/drop_run_broken.tcl
	@mkdir -p $(DROP_BROKEN_DIR)
	@for entry in $(DROP_CASES); do \
	  case_name=$${entry%%:*}; reason=$${entry#*:}; \
	  tclsh tests/cases/drop_run_broken.tcl $$case_name $(POWER_RUN) $(DROP_BROKEN_DIR)/$$case_name || exit 1; \
	  $(call DROP_RECORD,$(DROP_BROKEN_DIR)/$$case_name) > $(DROP_BROKEN_DIR)/$$case_name.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "drop record ended with $$status on $$case_name"; cat $(DROP_BROKEN_DIR)/$$case_name.log; exit 1; fi; \
	  grep "^drop record: .*$$reason" $(DROP_BROKEN_DIR)/$$case_name.log \
	    || { echo "drop record failed $$case_name for another reason"; cat $(DROP_BROKEN_DIR)/$$case_name.log; exit 1; }; \
	done

# the release run: both layouts from a clean checkout, each signed off under
# the release bars with its own checks, whatever the other's verdict
release:
	status=0; $(MAKE) signoff RELEASE=1 || status=1; \
	$(MAKE) signoff-n50 RELEASE=1 || status=1; \
	exit $$status

# the views that a release delivers
RELEASED_VIEWS := fmb.lef fmb_SS.lib fmb_TT.lib fmb_FF.lib fmb_pins.csv

release-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS)) views/
