# own checks of what the sign-off does not measure
BUILD ?= build
CHECK_DIR := $(BUILD)/checks
BROKEN_DIR := $(CHECK_DIR)/broken
CHECK_OPENROAD ?= openroad
CHECK_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_STDCELL_DIR := $(CHECK_PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS := $(sort $(wildcard macros/fakeram7_*.v))

.PHONY: check-own check-own-broken check-scan check-xprop check-latency check-utilization \
  check-scan-broken check-xprop-broken check-latency-broken check-utilization-broken check-vt check-vt-broken

check-own: check-scan check-xprop check-latency check-utilization check-spares check-vt

# Each check must fail on its bad input from tests/cases, and for the
# right reason, or this target fails.
check-own-broken: check-scan-broken check-xprop-broken check-latency-broken check-utilization-broken \
  check-spares-broken check-vt-broken

# cell models for the netlist
# The platform models the RVT flavour only. The LVT and SLVT models are
# copies with the suffix changed, because the three flavours share every
# function. The primitives are left out of the copies, as the RVT file
# already defines them.
CHECK_CELL_DIR := $(CHECK_DIR)/cells
CHECK_PLATFORM_CELLS := $(sort $(wildcard $(CHECK_STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v $(CHECK_STDCELL_DIR)/empty.v))
CHECK_CELL_MODELS := $(CHECK_PLATFORM_CELLS) $(CHECK_CELL_DIR)/cells_L.v $(CHECK_CELL_DIR)/cells_SL.v

$(CHECK_CELL_DIR)/cells_%.v: $(CHECK_PLATFORM_CELLS)
	@mkdir -p $(@D)
	@test $(words $(CHECK_PLATFORM_CELLS)) -eq 6 \
	  || { echo "expected six cell model files, found: $(CHECK_PLATFORM_CELLS)"; exit 1; }
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/' $(CHECK_PLATFORM_CELLS) > $@.part
	@mv $@.part $@

# scan shift on the final netlist
# The chains are traced in the database and shifted on every run.
SCAN_ODB ?= $(BUILD)/final/fmb.odb
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_SEED ?= 1
SCAN_OUTPUTS := fmb_scan.v scan_chains.svh chains.txt

# $(call scan_trace,DATABASE,FOLDER)
scan_trace = mkdir -p $(2) && rm -f $(addprefix $(2)/,$(SCAN_OUTPUTS)) \
  && SCAN_ODB=$(1) SCAN_DIR=$(2) $(PNR) scripts/scan_chains.tcl > $(2)/chains.log 2>&1

# $(call scan_run,FOLDER): fails unless every chain shifts its pattern through
scan_run = printf "%s\n" +incdir+$(1) scripts/scan_shift_tb.sv $(1)/fmb_scan.v $(CHECK_MACRO_MODELS) > $(1)/files.f \
  && $(call four_state_sim,$(1)/files.f,$(CHECK_CELL_MODELS),scan_shift_tb,$(SCAN_SEED),$(1)/shift.log) \
  && grep -q "^SCAN PASS" $(1)/shift.log

check-scan: $(SCAN_ODB) scripts/scan_chains.tcl flow/settings.tcl scripts/scan_shift_tb.sv \
  $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS)
	$(call scan_trace,$(SCAN_ODB),$(SCAN_DIR)) \
	  || { grep "^scan chains:" $(SCAN_DIR)/chains.log || tail -n 20 $(SCAN_DIR)/chains.log; exit 1; }
	@cat $(SCAN_DIR)/chains.txt
	@$(call scan_run,$(SCAN_DIR)) || { grep -E "^(scan shift|SCAN)" $(SCAN_DIR)/shift.log \
	  || tail -n 20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E "^(scan shift|SCAN)" $(SCAN_DIR)/shift.log

# Chain 5 loses its first flop's scan input: the trace must stop there.
# The same flop's scan enable tied low leaves the chain whole in the
# database, so only the simulation can see it, on chain 5 alone.
check-scan-broken: $(SCAN_ODB) $(CHECK_CELL_MODELS) scripts/scan_shift_tb.sv tests/cases/scan_chain_broken.tcl
	rm -rf $(BROKEN_DIR)/scan_input $(BROKEN_DIR)/scan_enable
	mkdir -p $(BROKEN_DIR)/scan_input $(BROKEN_DIR)/scan_enable
	SCAN_ODB=$(SCAN_ODB) BROKEN_ODB=$(BROKEN_DIR)/scan_input/broken.odb SCAN_CASE_PIN=SI \
	  $(PNR) tests/cases/scan_chain_broken.tcl > $(BROKEN_DIR)/scan_input/case.log 2>&1 \
	  || { tail -n 20 $(BROKEN_DIR)/scan_input/case.log; exit 1; }
	@if $(call scan_trace,$(BROKEN_DIR)/scan_input/broken.odb,$(BROKEN_DIR)/scan_input); then \
	  echo "scan check passed a chain whose scan input is tied low"; exit 1; fi
	grep "FAIL chain 5 breaks" $(BROKEN_DIR)/scan_input/chains.log
	SCAN_ODB=$(SCAN_ODB) BROKEN_ODB=$(BROKEN_DIR)/scan_enable/broken.odb SCAN_CASE_PIN=SE \
	  $(PNR) tests/cases/scan_chain_broken.tcl > $(BROKEN_DIR)/scan_enable/case.log 2>&1 \
	  || { tail -n 20 $(BROKEN_DIR)/scan_enable/case.log; exit 1; }
	$(call scan_trace,$(BROKEN_DIR)/scan_enable/broken.odb,$(BROKEN_DIR)/scan_enable) \
	  || { tail -n 20 $(BROKEN_DIR)/scan_enable/chains.log; exit 1; }
	@if $(call scan_run,$(BROKEN_DIR)/scan_enable); then \
	  echo "scan check passed a flop whose scan enable is tied low"; exit 1; fi
	grep -E "^SCAN FAIL: 1 of|^scan shift: chain 5," $(BROKEN_DIR)/scan_enable/shift.log
	@grep -q "^SCAN FAIL: 1 of" $(BROKEN_DIR)/scan_enable/shift.log \
	  && grep -Eq "^scan shift: chain 5, .* [1-9][0-9]* wrong" $(BROKEN_DIR)/scan_enable/shift.log \
	  || { echo "scan check failed, but not on chain 5 alone"; exit 1; }

# four-state reset check of the RTL
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_SEED ?= 1
XPROP_CELLS := $(wildcard $(CHECK_STDCELL_DIR)/asap7sc7p5t_SEQ_RVT_*.v $(CHECK_STDCELL_DIR)/asap7sc7p5t_INVBUF_RVT_*.v \
  $(CHECK_STDCELL_DIR)/asap7sc7p5t_SIMPLE_RVT_*.v)

$(XPROP_DIR)/files.f: design.json scripts/design_files.tcl $(CHECK_MACRO_MODELS) scripts/xprop_tb.sv
	@mkdir -p $(@D)
	tclsh scripts/design_files.tcl design.json > $@.part
	printf "%s\n" $(CHECK_MACRO_MODELS) scripts/xprop_tb.sv >> $@.part
	mv $@.part $@

# $(call xprop_run,FILE_LIST,TOP,LOG)
xprop_run = $(call four_state_sim,$(1),$(XPROP_CELLS),$(2),$(XPROP_SEED),$(3)) && grep -q "^XPROP PASS" $(3)

check-xprop: $(XPROP_DIR)/files.f
	@test $(words $(XPROP_CELLS)) -eq 3 || { echo "expected three cell model files, found: $(XPROP_CELLS)"; exit 1; }
	$(call xprop_run,$<,xprop_tb,$(XPROP_DIR)/xprop.log) \
	  || { grep -E "^(xprop|XPROP|ERROR)" $(XPROP_DIR)/xprop.log || tail -n 20 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep -E "^(xprop|XPROP)" $(XPROP_DIR)/xprop.log

# The register reset pin is left unknown: the register domain is never
# reset and its outputs must show it.
check-xprop-broken: $(XPROP_DIR)/files.f tests/cases/xprop_reset_x_tb.sv
	@mkdir -p $(BROKEN_DIR)/xprop
	{ cat $<; echo tests/cases/xprop_reset_x_tb.sv; } > $(BROKEN_DIR)/xprop/files.f
	@test $(words $(XPROP_CELLS)) -eq 3 || { echo "expected three cell model files, found: $(XPROP_CELLS)"; exit 1; }
	@if $(call xprop_run,$(BROKEN_DIR)/xprop/files.f,xprop_reset_x_tb,$(BROKEN_DIR)/xprop/xprop.log); then \
	  echo "xprop check passed with the register reset unknown"; exit 1; fi
	grep -E "^XPROP FAIL|unknown control output" $(BROKEN_DIR)/xprop/xprop.log

# load latency to the farthest bank
LATENCY_LIMITS ?= signoff/fmb.limits.toml
LATENCY_SOURCE ?= $(BUILD)/signoff/bench/report.json
LATENCY_CASES := tests/cases/latency_report_slow.json tests/cases/latency_report_missing.json

check-latency: $(LATENCY_SOURCE)
	tclsh scripts/check_latency.tcl $(LATENCY_LIMITS) $(LATENCY_SOURCE)

check-latency-broken: $(LATENCY_CASES)
	@mkdir -p $(BROKEN_DIR)
	@for report in $^; do \
	  if tclsh scripts/check_latency.tcl $(LATENCY_LIMITS) $$report > $(BROKEN_DIR)/latency.log 2>&1; then \
	    echo "latency check passed $$report"; exit 1; fi; \
	  grep "^load latency: FAIL" $(BROKEN_DIR)/latency.log || { cat $(BROKEN_DIR)/latency.log; exit 1; }; \
	done

# utilization over the L outline
# The floorplan check gives the placed figure. The start figure is the
# synthesized netlist over the same core.
UTILIZATION_DEF ?= $(BUILD)/place/fmb.def
UTILIZATION_NETLIST ?= $(if $(NETLIST),$(NETLIST),$(BUILD)/synth/fmb.v)
UTILIZATION_DIR := $(CHECK_DIR)/utilization

# $(call utilization_run,DEF,FOLDER)
define utilization_run
	mkdir -p $(2)
	-BUILD=$(BUILD) FLOORPLAN_DEF=$(1) $(CHECK_OPENROAD) -exit scripts/check_floorplan.tcl > $(2)/floorplan.log 2>&1
	-FLOORPLAN_DEF=$(1) NETLIST=$(UTILIZATION_NETLIST) $(CHECK_OPENROAD) -exit scripts/start_utilization.tcl \
	  > $(2)/start.log 2>&1
	@grep -E "^floorplan check: (ok  |FAIL) utilization" $(2)/floorplan.log || echo "placed utilization: not reported"
	@grep -E "^start utilization" $(2)/start.log || echo "start utilization: not reported"
endef

check-utilization: $(UTILIZATION_DEF) $(UTILIZATION_NETLIST)
	$(call utilization_run,$(UTILIZATION_DEF),$(UTILIZATION_DIR))
	@grep -q "^floorplan check: ok   utilization" $(UTILIZATION_DIR)/floorplan.log \
	  && grep -q "^start utilization: ok" $(UTILIZATION_DIR)/start.log

# The die is grown by a tenth on each side: both figures must fall out.
check-utilization-broken: $(UTILIZATION_DEF) $(UTILIZATION_NETLIST) tests/cases/outline_grown.tcl
	@mkdir -p $(BROKEN_DIR)/utilization
	tclsh tests/cases/outline_grown.tcl $(UTILIZATION_DEF) $(BROKEN_DIR)/utilization/grown.def
	$(call utilization_run,$(BROKEN_DIR)/utilization/grown.def,$(BROKEN_DIR)/utilization)
	@grep -q "^floorplan check: FAIL utilization" $(BROKEN_DIR)/utilization/floorplan.log \
	  && grep -q "^start utilization: FAIL" $(BROKEN_DIR)/utilization/start.log \
	  || { echo "utilization check passed a grown outline"; exit 1; }

# SLVT share of the final netlist
# The specification's limit, in percent of the standard cells. Synthesis
# counts its own netlist against it too.
VT_SHARE_MAX ?= 25
VT_NETLIST ?= $(FINAL_DIR)/fmb.v
VT_DIR := $(CHECK_DIR)/vt

check-vt: $(VT_NETLIST) scripts/vt_share.tcl
	@mkdir -p $(VT_DIR)
	tclsh scripts/vt_share.tcl $(VT_NETLIST) $(VT_SHARE_MAX) > $(VT_DIR)/vt_share.txt 2>&1 \
	  || { cat $(VT_DIR)/vt_share.txt; exit 1; }
	@cat $(VT_DIR)/vt_share.txt

# Every RVT cell of the final netlist turned SLVT, and a netlist cut after
# its ports: the first must fail on the share, the second as uncounted.
check-vt-broken: $(VT_NETLIST) scripts/vt_share.tcl tests/cases/netlist_vt_broken.tcl
	@mkdir -p $(BROKEN_DIR)/vt
	@for case_name in slvt cut; do \
	  tclsh tests/cases/netlist_vt_broken.tcl $$case_name $(VT_NETLIST) $(BROKEN_DIR)/vt/$$case_name.v || exit 1; \
	  status=0; tclsh scripts/vt_share.tcl $(BROKEN_DIR)/vt/$$case_name.v $(VT_SHARE_MAX) \
	    > $(BROKEN_DIR)/vt/$$case_name.log 2>&1 || status=$$?; \
	  sed "s/^/$$case_name: /" $(BROKEN_DIR)/vt/$$case_name.log | grep -E "FAIL|vt_share:" ; \
	  case $$case_name in \
	    slvt) test $$status -eq 1 && grep -q "^FAIL: SLVT share" $(BROKEN_DIR)/vt/$$case_name.log ;; \
	    cut) test $$status -eq 2 && grep -q "no standard cells" $(BROKEN_DIR)/vt/$$case_name.log ;; \
	  esac || { echo "SLVT check ended with exit $$status on the case $$case_name"; exit 1; }; \
	done

# own checks for the sign-off's faults check
# These take the built files as they are and never remake a flow stage. The
# plant targets spoil one built input in place, as the broken cases do. Each
# writes a new file and renames it over the old one, so a linked copy of the
# build is never written through.
.PHONY: check-latency-run check-views-built plant-scan-enable plant-outline-grown plant-floorplan-broken \
  plant-views-missing-port

# load latency from a testbench run of its own, for use without a sign-off report
LATENCY_RUN_LOG := $(CHECK_DIR)/latency/workload.log

check-latency-run: $(SIM_BENCH)
	@mkdir -p $(dir $(LATENCY_RUN_LOG))
	-$(SIM_BENCH) +test=workload +period_ns=$(SIM_PERIOD_NS) > $(LATENCY_RUN_LOG) 2>&1
	tclsh scripts/check_latency.tcl $(LATENCY_LIMITS) $(LATENCY_RUN_LOG)

check-views-built:
	$(call VIEWS_CHECK,$(VIEWS_DIR))

# scan enable of the first flop of chain 5 tied low in the final database
plant-scan-enable: tests/cases/scan_chain_broken.tcl
	@mkdir -p $(BROKEN_DIR)/planted
	SCAN_ODB=$(SCAN_ODB) BROKEN_ODB=$(BROKEN_DIR)/planted/fmb.odb SCAN_CASE_PIN=SE \
	  $(PNR) tests/cases/scan_chain_broken.tcl > $(BROKEN_DIR)/planted/scan_case.log 2>&1 \
	  || { tail -n 20 $(BROKEN_DIR)/planted/scan_case.log; exit 1; }
	mv -f $(BROKEN_DIR)/planted/fmb.odb $(SCAN_ODB)

# placed die a tenth larger on each side
plant-outline-grown: tests/cases/outline_grown.tcl
	@mkdir -p $(BROKEN_DIR)/planted
	tclsh tests/cases/outline_grown.tcl $(UTILIZATION_DEF) $(BROKEN_DIR)/planted/grown.def
	mv -f $(BROKEN_DIR)/planted/grown.def $(UTILIZATION_DEF)

# one bank turned and one link pin on the wrong edge of the placed layout
plant-floorplan-broken: tests/cases/floorplan_broken.tcl
	@mkdir -p $(BROKEN_DIR)/planted
	BUILD=$(BUILD) FLOORPLAN_DEF=$(PLACE_DIR)/fmb.def BROKEN_DEF=$(BROKEN_DIR)/planted/floorplan.def \
	  $(VIEWER) -exit tests/cases/floorplan_broken.tcl > $(BROKEN_DIR)/planted/floorplan_case.log 2>&1 \
	  || { tail -n 20 $(BROKEN_DIR)/planted/floorplan_case.log; exit 1; }
	mv -f $(BROKEN_DIR)/planted/floorplan.def $(PLACE_DIR)/fmb.def

# typical timing model without the north link's transmit valid
plant-views-missing-port: tests/cases/views_broken.tcl
	@rm -rf $(BROKEN_DIR)/planted/views
	@mkdir -p $(BROKEN_DIR)/planted/views
	tclsh tests/cases/views_broken.tcl missing_port $(VIEWS_DIR) $(BROKEN_DIR)/planted/views
	mv -f $(BROKEN_DIR)/planted/views/fmb_TT.lib $(VIEWS_DIR)/fmb_TT.lib
	rm -rf $(BROKEN_DIR)/planted/views
