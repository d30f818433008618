# metal-only changes on the routed layout of release 1.3
# The defaults make release 1.3.1. The trial of release 1.3 runs with its
# own patch, netlist edit and folder (make eco-trial).
ECO_DIR ?= $(BUILD)/eco
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_SOURCE_DIR = $(ECO_DIR)/source
ECO_BASE ?= $(FINAL_DIR)/fmb.odb
ECO_BASE_DEF ?= $(basename $(ECO_BASE)).def
ECO_BASE_DIGEST ?= eco/base.sha256
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO_EDIT ?= eco/netlist.tcl
ECO_NETLIST ?= $(ECO_DIR)/changed.v
ECO_DEFINES ?=
ECO_TRIAL_DIR := $(BUILD)/eco_trial

.PHONY: eco eco-trial eco-copy eco-synth eco-sub eco-base-check eco-base-check-broken

eco: eco-copy eco-synth $(ECO_FINAL_DIR)/fmb.gds

# The trial's bench expects the revision that its patch sets, through a
# define, because the trial leaves the reference model as it is.
eco-trial:
	$(MAKE) eco ECO_DIR=$(ECO_TRIAL_DIR) ECO_PATCHES=tests/eco/trial_rtl.patch \
	  ECO_EDIT=tests/eco/trial_netlist.tcl ECO_DEFINES=FMB_REVISION=2

# base layout
# The base is made by the flow when it is the default, and must equal the
# final DEF of release 1.3 by the digest in eco/. It counts by content alone.
# $(call base_digest_check,DEF)
base_digest_check = expected=$$(sed -n 's/^\([0-9a-f]\{64\}\)  .*/\1/p' $(ECO_BASE_DIGEST)); \
  test -f $(1) || { echo "eco: no base DEF $(1)"; exit 1; }; \
  test -n "$$expected" || { echo "eco: no digest in $(ECO_BASE_DIGEST)"; exit 1; }; \
  actual=$$(sha256sum < $(1) | cut -d ' ' -f 1); \
  test "$$actual" = "$$expected" \
    || { echo "eco: base DEF $(1) differs from release 1.3: digest $$actual, expected $$expected"; exit 1; }; \
  echo "eco: base DEF $(1) equals release 1.3 by its digest"

define eco_base_check
	@test -f $(ECO_BASE) || { echo "eco: no base layout $(ECO_BASE)"; exit 1; }
	@$(call base_digest_check,$(ECO_BASE_DEF))
endef

eco-base-check: $(ECO_BASE_DEF)
	@$(call base_digest_check,$(ECO_BASE_DEF))

# One cell of the base moved by a site: the digest must tell.
ECO_BROKEN_DIR := $(BUILD)/checks/broken/eco_base

eco-base-check-broken: $(ECO_BASE_DEF) tests/cases/def_cell_moved.tcl
	@mkdir -p $(ECO_BROKEN_DIR)
	tclsh tests/cases/def_cell_moved.tcl $(ECO_BASE_DEF) $(ECO_BROKEN_DIR)/moved.def
	@if ( $(call base_digest_check,$(ECO_BROKEN_DIR)/moved.def) ) > $(ECO_BROKEN_DIR)/check.log 2>&1; then \
	  cat $(ECO_BROKEN_DIR)/check.log; echo "base check passed a DEF with a moved cell"; exit 1; fi
	@cat $(ECO_BROKEN_DIR)/check.log
	@grep -q "differs from release 1.3" $(ECO_BROKEN_DIR)/check.log

# patched copy
# rtl/, model/ and tb/ are copied and patched under the ECO's folder. The
# rest of the project is linked in, so that make and the checks run in the
# copy read the patched sources and the project's own scripts. The links
# follow the project that runs make, a copy of it included.
ECO_SOURCE_FILES := $(SYNTH_RTL) $(sort $(wildcard model/*.sv tb/*.sv tb/*.svh tb/cells/*.v))
ECO_LINKS := Makefile constraints doc eco flow macros mk runs scripts signoff tests tools views

$(ECO_DIR)/source.hash: $(ECO_SOURCE_FILES) $(ECO_PATCHES) design.json FORCE
	$(call content_hash,$(ECO_SOURCE_FILES) $(ECO_PATCHES) design.json,$(ECO_DEFINES))

$(ECO_SOURCE_DIR)/patched: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tb
	@mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl model tb $(ECO_SOURCE_DIR)/
	for patch_file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE_DIR) < $$patch_file || exit 1; done
	sed -e '$(if $(ECO_DEFINES),s|"timescale": "1ns/1ps"|"defines": [$(foreach define,$(ECO_DEFINES),"$(define)")]$(comma)\n    "timescale": "1ns/1ps"|)' \
	  design.json > $(ECO_SOURCE_DIR)/design.json
	touch $@

comma := ,

# the same design file for a sign-off run from the project's root
$(ECO_DIR)/design.json: $(ECO_SOURCE_DIR)/patched
	sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SOURCE_DIR)/\1/#' -e 's|^\( *\)"tb"$$|\1"$(ECO_SOURCE_DIR)/tb"|' \
	  $(ECO_SOURCE_DIR)/design.json > $@.part
	@if grep -E '"(rtl|model|tb)/|^ *"tb"$$' $@.part; then echo "eco: unpatched path left in $@"; exit 1; fi
	mv $@.part $@

eco-copy: $(ECO_SOURCE_DIR)/patched $(ECO_DIR)/design.json
	@for entry in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$entry $(ECO_SOURCE_DIR)/$$entry; done

# make in the copy
# Its build folder is the ECO's, whose final layout comes from the ECO
# stage below and is never remade there. ECO_TARGET names what to make.
ECO_KEEP = $(foreach file,final.hash gds.hash fmb.odb fmb.def fmb.v fmb.gds,-o $(abspath $(ECO_FINAL_DIR))/$(file))
ECO_MAKE = $(MAKE) -C $(ECO_SOURCE_DIR) BUILD=$(abspath $(ECO_DIR)) $(ECO_KEEP) \
  UTILIZATION_DEF=$(abspath $(PLACE_DIR))/fmb.def

eco-sub: eco-copy
	$(ECO_MAKE) $(ECO_TARGET)

eco-synth: eco-copy
	$(ECO_MAKE) synth

# changed netlist, made on the base netlist
ECO_CHANGE_INPUTS := $(ECO_EDIT) $(FLOW_COMMON)

$(ECO_DIR)/changed.hash: $(ECO_CHANGE_INPUTS) $(ECO_BASE) $(ECO_BASE_DEF) FORCE
	$(eco_base_check)
	$(call content_hash,$(ECO_CHANGE_INPUTS) $(ECO_BASE))

$(ECO_NETLIST): $(ECO_DIR)/changed.hash
	ECO_BASE=$(ECO_BASE) ECO_NETLIST=$@ $(FLOW_ENV) $(PNR) $(ECO_EDIT) > $(ECO_DIR)/changed.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/changed.log; exit 1; }
	@grep -E "^(eco|trial) netlist:" $(ECO_DIR)/changed.log

# the stage
# final.hash stands for the layout in the copy's make, as the finish
# stage's does for the base.
ECO_INPUTS := $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES) flow/eco.tcl
ECO_OUTPUTS := fmb.odb fmb.def fmb.v fmb.spef fmb_func.sdc fmb_shift.sdc spares_used.txt

$(ECO_FINAL_DIR)/eco.hash: $(ECO_INPUTS) $(ECO_NETLIST) $(ECO_BASE) $(ECO_BASE_DEF) FORCE
	$(eco_base_check)
	$(call content_hash,$(ECO_INPUTS) $(ECO_NETLIST) $(ECO_BASE) $(ECO_BASE_DEF),$(ECO_HOLD_MARGIN))

$(addprefix $(ECO_FINAL_DIR)/,$(ECO_OUTPUTS)) &: $(ECO_FINAL_DIR)/eco.hash
	ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_NETLIST=$(ECO_NETLIST) \
	  $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) $(FLOW_ENV) $(PNR) flow/eco.tcl \
	  > $(ECO_FINAL_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_FINAL_DIR)/eco.log; exit 1; }
	cp $(ECO_FINAL_DIR)/eco.hash $(ECO_FINAL_DIR)/final.hash
	@sed -n '/^eco summary/,$$p' $(ECO_FINAL_DIR)/eco.log

$(ECO_FINAL_DIR)/gds.hash: $(ECO_FINAL_DIR)/eco.hash flow/gds.py FORCE
	$(call content_hash,$(ECO_FINAL_DIR)/eco.hash flow/gds.py)

$(ECO_FINAL_DIR)/fmb.gds: $(ECO_FINAL_DIR)/gds.hash $(ECO_FINAL_DIR)/fmb.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds.py $(ECO_FINAL_DIR)/fmb.def $@ \
	  > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_FINAL_DIR)/gds.log; exit 1; }

# release 1.3.1 on the ECO's layout
# Views, reports and own checks are made in the patched copy, so that they
# read the ECO's database, netlist and sources.
ECO_SIGNOFF := signoff run signoff/fmb_eco.toml -j $(SIGNOFF_JOBS) $(if $(filter-out build/eco,$(ECO_DIR)),-D eco=$(ECO_DIR))
ECO_SIGNOFF_DIR = $(SIGNOFF_DIR)/fmb_eco

.PHONY: eco-views eco-check-views eco-check-abstract eco-clock-report eco-equiv eco-check-own eco-check-own-broken \
  signoff-eco eco-reset-power eco-whole-power eco-power-record

eco-views: eco
	$(ECO_MAKE) views

eco-check-views: eco-views
	$(ECO_MAKE) check-views

eco-check-abstract: eco-views scripts/compare_abstract.tcl
	$(call compare_abstract,$(ECO_DIR)/views)

eco-clock-report: eco
	$(ECO_MAKE) final-clock-report

# the ECO's netlist against the patched RTL
# The patched copy's synthesis stages guide the proof. Those of the base
# do not fit the patched reference, and the proof then ended with no answer.
eco-equiv: eco eco-synth
	$(ECO_MAKE) equiv-layout EQUIV_LAYOUT=$(abspath $(ECO_FINAL_DIR))/fmb.odb

eco-check-own: eco
	$(ECO_MAKE) check-own LATENCY_SOURCE=$(abspath $(ECO_SIGNOFF_DIR))/report.json

eco-check-own-broken: eco
	$(ECO_MAKE) check-own-broken

# The ECO's whole sign-off and own checks, as make signoff runs the base's.
signoff-eco: eco eco-views eco-clock-report eco-check-views eco-check-abstract compare-masks
	status=0; $(ECO_SIGNOFF) $(if $(RELEASE),--release) $(if $(RECORD),--record) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-check-own || status=1; \
	exit $$status

eco-reset-power: eco
	signoff run signoff/fmb_eco_reset_power.toml -j $(SIGNOFF_JOBS) $(if $(filter-out build/eco,$(ECO_DIR)),-D eco=$(ECO_DIR)) \
	  --only power,ir --out $(SIGNOFF_DIR)/fmb-eco-reset

eco-whole-power: eco
	signoff run signoff/fmb_eco_whole_power.toml -j $(SIGNOFF_JOBS) $(if $(filter-out build/eco,$(ECO_DIR)),-D eco=$(ECO_DIR)) \
	  --only power --out $(SIGNOFF_DIR)/fmb-eco-whole
