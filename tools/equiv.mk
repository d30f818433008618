# equivalence of the layout netlist with the RTL (eqcheck), after tools.mk
BUILD ?= build

# a layout database (.odb) or a netlist that the layout tool wrote
EQUIV_LAYOUT ?= $(BUILD)/place/5_place.odb
EQUIV_LAYOUT_DIR ?= $(BUILD)/equiv_layout
EQUIV_LAYOUT_JOB := $(EQUIV_LAYOUT_DIR)/job
EQUIV_LAYOUT_BUDGET_S ?= 3600
EQUIV_LAYOUT_CONSTANTS ?= scan_en: 0, test_mode: 0
EQUIV_LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAM_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
EQUIV_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# stages of the synthesis that made the layout's netlist, copied below the job as hints
# Without them the search for the register relation sometimes ended with no
# answer on a loaded machine (tools/README.rst). Hints guide the search only and
# change nothing in the claim.
EQUIV_LAYOUT_HINTS ?= $(SYNTH_DIR)/stages

.PHONY: equiv-layout equiv-layout-broken equiv-layout-always

equiv-layout: $(EQUIV_LAYOUT_DIR)/passed

# reference without the scan outputs, which the RTL ties low
$(EQUIV_LAYOUT_JOB)/ref.v: $(SYNTH_RTL) $(SLOW_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top fmb $(SLOW_LIBS:%=--lib %) --threads $(THREADS) --remove-port scan_out \
	  -o $@ --findings $(@D)/ref.findings $(SYNTH_RTL) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }

# netlist of the layout, and a copy without the scan outputs
# Both are written on every run, which takes one or two seconds, and replaced only
# when they change, so that another EQUIV_LAYOUT is never taken for the last.
# Taps, fillers and decaps have no function and no Liberty view, so they are left out.
EQUIV_LAYOUT_NETLISTS := $(EQUIV_LAYOUT_DIR)/layout.v $(EQUIV_LAYOUT_JOB)/fmb.v
EQUIV_LAYOUT_WRITE := $(EQUIV_LAYOUT_DIR)/write

$(EQUIV_LAYOUT_NETLISTS) &: $(EQUIV_LAYOUT) equiv-layout-always
	@mkdir -p $(EQUIV_LAYOUT_WRITE) $(EQUIV_LAYOUT_JOB)
	@rm -f $(EQUIV_LAYOUT_WRITE)/*.v
	@{ $(if $(filter %.odb,$(EQUIV_LAYOUT)),echo 'read_db $(EQUIV_LAYOUT)';,\
	    $(foreach lef,$(EQUIV_LAYOUT_LEFS),echo 'read_lef $(lef)';) \
	    echo 'read_verilog $(EQUIV_LAYOUT)'; \
	    echo 'link_design fmb';) \
	  echo 'write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(EQUIV_LAYOUT_WRITE)/layout.v'; \
	  echo 'foreach bterm [[ord::get_db_block] getBTerms] {'; \
	  echo '  if {[string match {scan_out*} [$$bterm getName]]} {'; \
	  echo '    [$$bterm getNet] setDoNotTouch 0'; \
	  echo '    odb::dbBTerm_destroy $$bterm'; \
	  echo '  }'; \
	  echo '}'; \
	  echo 'write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(EQUIV_LAYOUT_WRITE)/fmb.v'; \
	} > $(EQUIV_LAYOUT_WRITE)/netlist.tcl
	@echo "netlist of $(EQUIV_LAYOUT)"
	@$(PNR) $(EQUIV_LAYOUT_WRITE)/netlist.tcl > $(EQUIV_LAYOUT_WRITE)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_LAYOUT_WRITE)/netlist.log; exit 1; }
	@for netlist in $(EQUIV_LAYOUT_NETLISTS); do \
	  written=$(EQUIV_LAYOUT_WRITE)/$$(basename $$netlist); \
	  cmp -s $$written $$netlist || cp $$written $$netlist; \
	done

equiv-layout-always:

# libraries by their real paths, taken when the recipe runs
EQUIV_LAYOUT_LIBS = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))'))

# a real copy, since the proof refuses symbolic links; a missing folder stops the rule
# The copy is redone when the folder's name or content changes. The layout's
# netlist comes after synthesis, so the stages are there by then.
$(EQUIV_LAYOUT_JOB)/stages.copied: $(EQUIV_LAYOUT_JOB)/fmb.v FORCE
	@test -f $(EQUIV_LAYOUT_HINTS)/ladder.txt || { echo "no synthesis stages in $(EQUIV_LAYOUT_HINTS)"; exit 1; }
	@{ echo '$(abspath $(EQUIV_LAYOUT_HINTS))'; cd $(EQUIV_LAYOUT_HINTS) && find . -type f | LC_ALL=C sort | xargs sha256sum; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(EQUIV_LAYOUT_JOB)/stages; then rm -f $@.new; else \
	  rm -rf $(EQUIV_LAYOUT_JOB)/stages; cp -r $(EQUIV_LAYOUT_HINTS) $(EQUIV_LAYOUT_JOB)/stages; mv -f $@.new $@; \
	  echo "hints copied from $(EQUIV_LAYOUT_HINTS)"; fi

# $(call equiv_layout_job,NETLIST,NAME): job/NAME.yaml, run from the real EQUIV_LAYOUT_DIR
# The design has two clocks, so the glitch rule is off.
define equiv_layout_job
	{ echo "input_paths:"; \
	  echo "  - ['job/ref.v', 'job/ref.v.boxes']"; \
	  echo "  - ['job/$(1)', 'job/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fmb'"; \
	  echo "verilog_design2_top: 'fmb'"; \
	  echo "liberty_files: [$(EQUIV_LAYOUT_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "no_guess: true"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQUIV_LAYOUT_CONSTANTS)}"; \
	  echo "hints: ['job/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_LAYOUT_BUDGET_S)"; \
	  echo "report_json: 'job/$(2).json'"; \
	  echo "log_file: 'job/$(2).log'"; } > $(EQUIV_LAYOUT_JOB)/$(2).yaml
endef

$(EQUIV_LAYOUT_DIR)/passed: $(EQUIV_LAYOUT_JOB)/ref.v $(EQUIV_LAYOUT_JOB)/fmb.v $(EQUIV_LAYOUT_JOB)/stages.copied
	rm -f $@
	$(call equiv_layout_job,fmb.v,equiv)
	cd $(realpath $(EQUIV_LAYOUT_DIR)) && $(EQCHECK) --config job/equiv.yaml > equiv.out 2>&1 \
	  || { tail -n 20 equiv.out; exit 1; }
	@grep "Verdict" $(EQUIV_LAYOUT_DIR)/equiv.out
	touch $@

# The same proof must end NOT-EQUIVALENT (exit 1) on the netlist with one
# gate changed. No answer (exit 2) or a refused input does not count.
equiv-layout-broken: $(EQUIV_LAYOUT_JOB)/ref.v $(EQUIV_LAYOUT_JOB)/fmb.v $(EQUIV_LAYOUT_JOB)/stages.copied \
  tests/cases/equiv_broken.tcl
	tclsh tests/cases/equiv_broken.tcl $(EQUIV_LAYOUT_JOB)/fmb.v $(EQUIV_LAYOUT_JOB)/broken.v
	$(call equiv_layout_job,broken.v,broken)
	@cd $(realpath $(EQUIV_LAYOUT_DIR)) && { $(EQCHECK) --config job/broken.yaml > broken.out 2>&1; status=$$?; \
	  grep "Verdict" broken.out || tail -n 20 broken.out; \
	  test $$status -eq 1 || { echo "equivalence check gave exit $$status on the broken netlist, not 1"; exit 1; }; }
