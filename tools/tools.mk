# synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM

.PHONY: synth synth-trials equiv

# slow-corner libraries
# gatesyn takes the time unit from the first file, so the macros come last
SYNTH_DIR := $(BUILD)/synth
SLOW_LIB_DIR := $(SYNTH_DIR)/lib
VT_TAGS := LVT RVT SLVT
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
SRAM_MACROS := fakeram7_256x32 fakeram7_128x64 fakeram7_64x28
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(SLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS.lib))
SLOW_MACRO_LIBS := $(SRAM_MACROS:%=$(SLOW_LIB_DIR)/%.lib)
SLOW_LIBS := $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS)

# plain copies outside the repository, one per cell group and Vt
$(SLOW_LIB_DIR)/asap7sc7p5t_%_SS.lib:
	@mkdir -p $(@D)
	@set -- $(NLDM_DIR)/asap7sc7p5t_$*_SS_nldm_*.lib*; \
	test $$# -eq 1 -a -f "$$1" || { echo "expected one Liberty file for $*, found: $$*"; exit 1; }; \
	case "$$1" in *.gz) gunzip -c "$$1" > $@.part ;; *) cp "$$1" $@.part ;; esac; \
	mv $@.part $@

$(SLOW_LIB_DIR)/fakeram7_%.lib: $(NLDM_DIR)/fakeram7_%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_SDC := $(wildcard constraints/*.sdc)
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) $(SLOW_LIBS)

# folder, then parameter=value words for trials
define run_synthesis
	@mkdir -p $(1)
	$(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(SLOW_LIB_DIR) $(THREADS) $(2) \
	  > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	tclsh scripts/vt_share.tcl $(1)/fmb.v $(VT_SHARE_MAX) > $(1)/vt_share.txt || { cat $(1)/vt_share.txt; exit 1; }
endef

synth: $(SYNTH_DIR)/fmb.v

# redo by content, with the content_hash of mk/flow.mk
SYNTH_HASH_INPUTS := $(SYNTH_INPUTS) scripts/vt_share.tcl

$(SYNTH_DIR)/synth.hash: $(SYNTH_HASH_INPUTS) FORCE
	$(call content_hash,$(SYNTH_HASH_INPUTS),threads $(THREADS))

$(SYNTH_DIR)/fmb.v: $(SYNTH_DIR)/synth.hash
	$(call run_synthesis,$(SYNTH_DIR))

# trial sizes, each in a folder of its own: make synth-trials TRIAL_ENGINES="4 8"
TRIAL_ENGINES ?= 4 8 12

synth-trials: $(foreach count,$(TRIAL_ENGINES),$(SYNTH_DIR)/engines_$(count)/fmb.v)

$(SYNTH_DIR)/engines_%/synth.hash: $(SYNTH_HASH_INPUTS) FORCE
	$(call content_hash,$(SYNTH_HASH_INPUTS),threads $(THREADS) engines $*)

$(SYNTH_DIR)/engines_%/fmb.v: $(SYNTH_DIR)/engines_%/synth.hash
	$(call run_synthesis,$(SYNTH_DIR)/engines_$*,ENGINES=$*)

# layout stages (laypnr) for mk/flow.mk
# The thread count is fixed so that placement repeats from run to run.
PNR_THREADS := 4
PNR = $(LAYPNR) -threads $(PNR_THREADS) -exit

# equivalence of the synthesized netlist with the RTL
# eqcheck runs in the real synthesis folder with every input one folder below it, and refuses symbolic links
EQUIV_BUDGET_S ?= 3600
EQUIV_SPACE := $() $()
EQUIV_COMMA := ,
EQUIV_LIBS := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst $(SYNTH_DIR)/%,'%',$(SLOW_LIBS)))

equiv: $(SYNTH_DIR)/equiv/passed

$(SYNTH_DIR)/equiv/passed: $(SYNTH_DIR)/fmb.v
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) ref --top fmb $(SLOW_LIBS:%=--lib %) --threads $(THREADS) \
	  -o $(@D)/ref.v --findings $(@D)/ref.findings $(SYNTH_RTL) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/fmb.v $(@D)/fmb.v
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/fmb.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fmb'"; \
	  echo "verilog_design2_top: 'fmb'"; \
	  echo "liberty_files: [$(EQUIV_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'equiv/report.json'"; \
	  echo "log_file: 'equiv/eqcheck.log'"; } > $(@D)/job.yaml
	cd $(realpath $(SYNTH_DIR)) && $(EQCHECK) --config equiv/job.yaml > equiv/eqcheck.out 2>&1 \
	  || { tail -n 20 equiv/eqcheck.out; exit 1; }
	touch $@

# routing stage (laypnr) for mk/route.mk
# Detailed routing alone runs on eight threads, also fixed.
ROUTE_THREADS := 8
ROUTE_PNR = $(LAYPNR) -threads $(ROUTE_THREADS) -exit
