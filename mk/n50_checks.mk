# N50's views, reports, own checks and sign-off
# They run in a make of N50's folder, as N50's flow does. The placed and
# final layouts are kept from remaking there, because the stage hashes name
# N50's folder by its full path: a moved folder or a copy for a planted
# fault would otherwise start the flow again.
N50_KEEP = $(foreach file,place/5_place.odb place/fmb.def final/final.hash final/gds.hash final/fmb.odb final/fmb.def \
  final/fmb.v final/fmb.gds,-o $(abspath $(N50_DIR))/$(file))
N50_CHECK_MAKE = $(N50_MAKE) $(N50_KEEP)
N50_VIEWS_DIR = $(N50_DIR)/views
N50_SIGNOFF_VARS = $(if $(filter-out build/n50,$(N50_DIR)),-D n50=$(N50_DIR))
N50_SIGNOFF = signoff run signoff/fmb_n50.toml -j $(SIGNOFF_JOBS) $(N50_SIGNOFF_VARS)
N50_SIGNOFF_DIR = $(SIGNOFF_DIR)/fmb_n50

.PHONY: n50-check-sub n50-views n50-release-views n50-check-views n50-check-views-broken n50-check-abstract \
  n50-check-abstract-broken n50-clock-report n50-equiv n50-early n50-layout-checks n50-check-own n50-check-own-broken signoff-n50 \
  n50-reset-power n50-whole-power n50-drop-record

# any target of the tree on N50's layout as built: make n50-check-sub N50_TARGET=TARGETS
n50-check-sub: model-copy
	$(N50_CHECK_MAKE) $(N50_TARGET)

# views
n50-views: n50
	$(N50_CHECK_MAKE) views

n50-check-views: n50-views
	$(N50_CHECK_MAKE) check-views

n50-check-views-broken: n50-views
	$(N50_CHECK_MAKE) check-views-broken

# The released files take N50's name in front of the view's, so that they
# stand beside the block's.
N50_RELEASE_DIR ?= views

n50-release-views: n50-views
	mkdir -p $(N50_RELEASE_DIR)
	for view in $(RELEASED_VIEWS); do cp $(N50_VIEWS_DIR)/$$view $(N50_RELEASE_DIR)/fmb_n50$${view#fmb} || exit 1; done

# abstract against N50's outline and release 1.0's pin order
# The size and notch items of the views check hold the LEF to N50's final
# DEF. The pins sit elsewhere along the edges by design, so only their order
# along each edge is compared with release 1.0's.
N50_ABSTRACT_DIR = $(N50_VIEWS_DIR)/work/abstract
N50_RELEASE_PINS = $(N50_ABSTRACT_DIR)/release_pins.csv
N50_PIN_ORDER = tclsh scripts/compare_pin_order.tcl $(N50_RELEASE_PINS)

# $(call n50_outline,VIEWS_FOLDER,LOG): fails unless both items pass
n50_outline = { tclsh scripts/check_views.tcl $(1) $(N50_DIR)/final/fmb.def $(PLATFORM_DIR) > $(2) 2>&1; \
  grep -E "^views check: (ok  |FAIL) (size|notch|input):" $(2) || tail -n 20 $(2); \
  test $$(grep -cE "^views check: ok   (size|notch):" $(2)) -eq 2 && ! grep -q "^views check: FAIL input:" $(2); }

n50-check-abstract: n50-views scripts/compare_pin_order.tcl scripts/check_views.tcl
	@mkdir -p $(N50_ABSTRACT_DIR)
	@$(call n50_outline,$(N50_VIEWS_DIR),$(N50_ABSTRACT_DIR)/outline.log) \
	  || { echo "abstract: the LEF's size or notch does not match N50's final DEF"; exit 1; }
	git show $(RELEASE_BASE):views/fmb_pins.csv > $(N50_RELEASE_PINS)
	$(N50_PIN_ORDER) $(N50_VIEWS_DIR)/fmb_pins.csv

# Two ports of the north edge change places: the comparison must end in
# exit 1 and name that edge. A shape in the notch and a short LEF must each
# fail the outline items.
N50_ABSTRACT_BROKEN_DIR = $(N50_ABSTRACT_DIR)/broken

n50-check-abstract-broken: n50-views scripts/compare_pin_order.tcl scripts/check_views.tcl \
  tests/cases/pin_order_swapped.tcl tests/cases/views_broken.tcl
	@rm -rf $(N50_ABSTRACT_BROKEN_DIR)
	@mkdir -p $(N50_ABSTRACT_BROKEN_DIR)
	git show $(RELEASE_BASE):views/fmb_pins.csv > $(N50_RELEASE_PINS)
	tclsh tests/cases/pin_order_swapped.tcl $(N50_VIEWS_DIR)/fmb_pins.csv north $(N50_ABSTRACT_BROKEN_DIR)/fmb_pins.csv
	@status=0; $(N50_PIN_ORDER) $(N50_ABSTRACT_BROKEN_DIR)/fmb_pins.csv > $(N50_ABSTRACT_BROKEN_DIR)/compare.log 2>&1 \
	  || status=$$?; \
	grep "^pin order: FAIL" $(N50_ABSTRACT_BROKEN_DIR)/compare.log || cat $(N50_ABSTRACT_BROKEN_DIR)/compare.log; \
	test $$status -eq 1 || { echo "pin order comparison ended with exit $$status on two swapped pins"; exit 1; }
	@grep -q "^pin order: FAIL north:" $(N50_ABSTRACT_BROKEN_DIR)/compare.log \
	  || { echo "pin order comparison missed the swapped pins of the north edge"; exit 1; }
	@for case_name in notch lef_size; do \
	  folder=$(N50_ABSTRACT_BROKEN_DIR)/$$case_name; \
	  tclsh tests/cases/views_broken.tcl $$case_name $(N50_VIEWS_DIR) $$folder > $$folder.log 2>&1 \
	    || { cat $$folder.log; exit 1; }; \
	  if $(call n50_outline,$$folder,$$folder/outline.log) > $$folder/outline.txt; then \
	    cat $$folder/outline.txt; echo "abstract outline passed the case $$case_name"; exit 1; fi; \
	  sed "s/^/$$case_name: /" $$folder/outline.txt; \
	done

# reports and proof
n50-clock-report: n50
	$(N50_CHECK_MAKE) final-clock-report

# N50's final netlist against the RTL, with the stages of the synthesis
# that made its netlist as hints
n50-equiv: n50
	$(N50_CHECK_MAKE) equiv-layout EQUIV_LAYOUT=$(abspath $(N50_DIR))/final/fmb.odb \
	  EQUIV_LAYOUT_HINTS=$(abspath $(SYNTH_DIR))/stages

# after the whole flow, so that no second make runs N50's stages beside it
n50-early: n50 $(SIGNOFF_DESIGN)
	$(N50_SIGNOFF) --early $(N50_DIR)/place/fmb.def --out $(SIGNOFF_DIR)/fmb_n50_early

# legal placement, macros, supply connections, routing, slack and electrical
# limits on N50's routed layout
n50-layout-checks: n50 $(SIGNOFF_DESIGN)
	$(N50_SIGNOFF) --only placement,macros,grid,routing,antenna,slack,electrical --out $(SIGNOFF_DIR)/fmb_n50_layout

# own checks
# The load latency comes from the bench figures of N50's whole run.
N50_LATENCY_SOURCE ?= $(N50_SIGNOFF_DIR)/report.json
N50_OWN = LATENCY_LIMITS=signoff/fmb_n50.limits.toml LATENCY_SOURCE=$(abspath $(N50_LATENCY_SOURCE))

n50-check-own: n50
	$(N50_CHECK_MAKE) check-own check-floorplan $(N50_OWN)

n50-check-own-broken: n50
	$(N50_CHECK_MAKE) check-own-broken check-floorplan-broken $(N50_OWN)

# sign-off
# N50's whole run and own checks, as make signoff runs the block's.
signoff-n50: n50 n50-views n50-clock-report n50-check-views n50-check-abstract $(SIGNOFF_DESIGN)
	status=0; $(N50_SIGNOFF) $(if $(RELEASE),--release) $(if $(RECORD),--record) --out $(N50_SIGNOFF_DIR) || status=1; \
	$(MAKE) n50-check-own || status=1; \
	exit $$status

n50-reset-power: n50 $(SIGNOFF_DESIGN)
	signoff run signoff/fmb_n50_reset_power.toml -j $(SIGNOFF_JOBS) $(N50_SIGNOFF_VARS) --only power,ir \
	  --out $(SIGNOFF_DIR)/fmb_n50_reset

n50-whole-power: n50 $(SIGNOFF_DESIGN)
	signoff run signoff/fmb_n50_whole_power.toml -j $(SIGNOFF_JOBS) $(N50_SIGNOFF_VARS) --only power \
	  --out $(SIGNOFF_DIR)/fmb_n50_whole

# worst drop of each rail from a run of N50: make n50-drop-record N50_RUN=FOLDER
N50_RUN ?= $(N50_SIGNOFF_DIR)

n50-drop-record:
	$(call DROP_RECORD,$(N50_RUN))
