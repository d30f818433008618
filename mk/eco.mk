# metal-only change on a routed layout, and its trial
ECO_DIR ?= $(BUILD)/eco
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_BASE ?= $(FINAL_DIR)/fmb.odb
ECO_BASE_DEF ?= $(basename $(ECO_BASE)).def
ECO_NETLIST ?= $(ECO_DIR)/changed.v
ECO_RTL_PATCH ?= tests/eco/trial_rtl.patch
ECO_SOURCE_DIR := $(ECO_DIR)/source

.PHONY: eco eco-trial eco-synth

eco: $(ECO_FINAL_DIR)/fmb.gds
eco-trial: $(ECO_DIR)/design.json eco-synth $(ECO_FINAL_DIR)/fmb.gds

# The base layout is read, never remade: it may come from a release
# rather than from this build, so it counts by content alone.
define eco_base_check
	@test -f $(ECO_BASE) -a -f $(ECO_BASE_DEF) || { echo "eco: no base layout $(ECO_BASE) with $(ECO_BASE_DEF)"; exit 1; }
endef

# patched RTL, a copy of rtl/
ECO_RTL_INPUTS := $(SYNTH_RTL) $(ECO_RTL_PATCH)

$(ECO_DIR)/rtl.hash: $(ECO_RTL_INPUTS) FORCE
	$(call content_hash,$(ECO_RTL_INPUTS))

$(ECO_DIR)/rtl/patched: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(SYNTH_RTL) $(ECO_DIR)/rtl/
	patch -s -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH)
	touch $@

# The reference model knows only revision 0x01, so the testbench is built to
# expect the revision that the patch sets.
ECO_REVISION ?= 2

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/rtl/patched
	sed -e 's|"rtl/|"$(ECO_DIR)/rtl/|' \
	  -e 's|"timescale": "1ns/1ps"|"defines": ["FMB_REVISION=$(ECO_REVISION)"],\n    "timescale": "1ns/1ps"|' design.json > $@
	@grep -q FMB_REVISION $@ || { echo "eco: no testbench define in $@"; exit 1; }

# synthesis of the patched RTL
# Synthesis reads rtl/ from its working folder, so it runs the project's own
# synth target in a folder whose rtl/ is the patched copy.
ECO_SOURCE_ENTRIES := Makefile constraints flow macros mk model scripts signoff tools

eco-synth: $(ECO_DIR)/rtl/patched
	@mkdir -p $(ECO_SOURCE_DIR)
	@for entry in $(ECO_SOURCE_ENTRIES); do ln -sfn $(CURDIR)/$$entry $(ECO_SOURCE_DIR)/$$entry; done
	@ln -sfn ../rtl $(ECO_SOURCE_DIR)/rtl
	$(MAKE) -C $(ECO_SOURCE_DIR) synth BUILD=$(abspath $(ECO_DIR))

# changed netlist of the trial, made on the base netlist
ECO_CHANGE_INPUTS := tests/eco/trial_netlist.tcl $(FLOW_COMMON)

$(ECO_DIR)/changed.hash: $(ECO_CHANGE_INPUTS) FORCE
	$(eco_base_check)
	$(call content_hash,$(ECO_CHANGE_INPUTS) $(ECO_BASE))

$(ECO_DIR)/changed.v: $(ECO_DIR)/changed.hash
	ECO_BASE=$(ECO_BASE) ECO_NETLIST=$@ $(FLOW_ENV) $(PNR) tests/eco/trial_netlist.tcl > $(ECO_DIR)/changed.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/changed.log; exit 1; }
	@grep "^trial netlist:" $(ECO_DIR)/changed.log

# the stage
ECO_INPUTS := $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES) flow/eco.tcl

$(ECO_FINAL_DIR)/eco.hash: $(ECO_INPUTS) $(ECO_NETLIST) FORCE
	$(eco_base_check)
	$(call content_hash,$(ECO_INPUTS) $(ECO_NETLIST) $(ECO_BASE) $(ECO_BASE_DEF),$(ECO_HOLD_MARGIN))

$(ECO_FINAL_DIR)/fmb.odb $(ECO_FINAL_DIR)/fmb.def $(ECO_FINAL_DIR)/fmb.v &: $(ECO_FINAL_DIR)/eco.hash
	ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_NETLIST=$(ECO_NETLIST) \
	  $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) $(FLOW_ENV) $(PNR) flow/eco.tcl \
	  > $(ECO_FINAL_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_FINAL_DIR)/eco.log; exit 1; }
	@sed -n '/^eco summary/,$$p' $(ECO_FINAL_DIR)/eco.log

$(ECO_FINAL_DIR)/gds.hash: $(ECO_FINAL_DIR)/eco.hash flow/gds.py FORCE
	$(call content_hash,$(ECO_FINAL_DIR)/eco.hash flow/gds.py)

$(ECO_FINAL_DIR)/fmb.gds: $(ECO_FINAL_DIR)/gds.hash $(ECO_FINAL_DIR)/fmb.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds.py $(ECO_FINAL_DIR)/fmb.def $@ \
	  > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
