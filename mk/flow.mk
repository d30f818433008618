# layout from the netlist through placement
PLACE_DIR := $(BUILD)/place
NETLIST ?= $(BUILD)/synth/fmb.v
FUNC_SDC ?= constraints/fmb_func.sdc
VIEWER ?= openroad
LAYOUT_PICTURE ?= runs/fmb_placed.png

FLOW_ENV = BUILD=$(BUILD) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) $(if $(OUTLINE_SIDE),OUTLINE_SIDE=$(OUTLINE_SIDE))
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/layouts/$(LAYOUT).tcl
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

.PHONY: place floorplan layout-timing layout-congestion check-floorplan check-floorplan-broken picture FORCE

place: $(PLACE_DIR)/fmb.def
floorplan: $(PLACE_DIR)/2_macros_pins_grid.odb
layout-timing: $(PLACE_DIR)/timing.rpt
layout-congestion: $(PLACE_DIR)/congestion.rpt
picture: $(LAYOUT_PICTURE)

# stage redo by content
# Each stage has a hash of its inputs' content, which is rewritten only when
# it changes; the stage itself depends on that hash, so a touched but
# unchanged file redoes nothing. A stage's inputs include the hash of the
# stage before it.
define content_hash
	@mkdir -p $(dir $@)
	@{ $(foreach file,$(1),echo '$(file)'; cat '$(file)';) echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# $(call run_stage,SCRIPT,LOG)
define run_stage
	$(FLOW_ENV) $(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
GRID_INPUTS := $(PLACE_DIR)/1_floorplan.hash $(FLOW_COMMON) flow/macros_pins_grid.tcl flow/pins_release_1_0.tcl \
  flow/macros.tcl flow/taps.tcl flow/pins.tcl flow/pdn.tcl
SCAN_INPUTS := $(PLACE_DIR)/2_macros_pins_grid.hash $(FLOW_COMMON) flow/scan_swap.tcl
GLOBAL_INPUTS := $(PLACE_DIR)/3_scan.hash $(FLOW_COMMON) $(SDC_FILES) flow/global_place.tcl \
  flow/spares.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(PLACE_DIR)/4_global.hash $(FLOW_COMMON) $(SDC_FILES) flow/place.tcl flow/scan_enable_repeaters.tcl
TIMING_INPUTS := $(PLACE_DIR)/5_place.hash $(FLOW_COMMON) $(SDC_FILES) flow/report_timing.tcl
CONGESTION_INPUTS := $(PLACE_DIR)/5_place.hash $(FLOW_COMMON) flow/report_congestion.tcl

$(PLACE_DIR)/1_floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS),$(OUTLINE_SIDE))

$(PLACE_DIR)/2_macros_pins_grid.hash: $(GRID_INPUTS) FORCE
	$(call content_hash,$(GRID_INPUTS))

$(PLACE_DIR)/3_scan.hash: $(SCAN_INPUTS) FORCE
	$(call content_hash,$(SCAN_INPUTS))

$(PLACE_DIR)/4_global.hash: $(GLOBAL_INPUTS) FORCE
	$(call content_hash,$(GLOBAL_INPUTS))

$(PLACE_DIR)/5_place.hash: $(PLACE_INPUTS) FORCE
	$(call content_hash,$(PLACE_INPUTS))

$(PLACE_DIR)/timing.hash: $(TIMING_INPUTS) FORCE
	$(call content_hash,$(TIMING_INPUTS))

$(PLACE_DIR)/congestion.hash: $(CONGESTION_INPUTS) FORCE
	$(call content_hash,$(CONGESTION_INPUTS))

# stages
$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/1_floorplan.hash
	$(call run_stage,flow/floorplan.tcl,$(PLACE_DIR)/1_floorplan.log)

$(PLACE_DIR)/2_macros_pins_grid.odb: $(PLACE_DIR)/2_macros_pins_grid.hash $(PLACE_DIR)/1_floorplan.odb
	$(call run_stage,flow/macros_pins_grid.tcl,$(PLACE_DIR)/2_macros_pins_grid.log)

$(PLACE_DIR)/3_scan.odb: $(PLACE_DIR)/3_scan.hash $(PLACE_DIR)/2_macros_pins_grid.odb
	$(call run_stage,flow/scan_swap.tcl,$(PLACE_DIR)/3_scan.log)

$(PLACE_DIR)/4_global.odb: $(PLACE_DIR)/4_global.hash $(PLACE_DIR)/3_scan.odb
	$(call run_stage,flow/global_place.tcl,$(PLACE_DIR)/4_global.log)

$(PLACE_DIR)/5_place.odb $(PLACE_DIR)/fmb.def &: $(PLACE_DIR)/5_place.hash $(PLACE_DIR)/4_global.odb
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/5_place.log)

$(PLACE_DIR)/timing.rpt: $(PLACE_DIR)/timing.hash $(PLACE_DIR)/5_place.odb
	$(call run_stage,flow/report_timing.tcl,$@)
	@grep -E "^(worst slack|tns|timing:)" $@

$(PLACE_DIR)/congestion.rpt: $(PLACE_DIR)/congestion.hash $(PLACE_DIR)/5_place.odb
	$(call run_stage,flow/report_congestion.tcl,$@)
	@grep -E "^Total |Tightest area" $@

# floorplan check on the placed layout
check-floorplan: $(PLACE_DIR)/fmb.def
	BUILD=$(BUILD) FLOORPLAN_DEF=$(PLACE_DIR)/fmb.def $(VIEWER) -exit scripts/check_floorplan.tcl

# The same check must fail on a layout with one bank turned and one link pin
# moved to the wrong edge.
check-floorplan-broken: $(PLACE_DIR)/fmb.def
	BUILD=$(BUILD) FLOORPLAN_DEF=$(PLACE_DIR)/fmb.def BROKEN_DEF=$(PLACE_DIR)/broken.def \
	  $(VIEWER) -exit tests/cases/floorplan_broken.tcl > $(PLACE_DIR)/broken.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/broken.log; exit 1; }
	@if BUILD=$(BUILD) FLOORPLAN_DEF=$(PLACE_DIR)/broken.def $(VIEWER) -exit scripts/check_floorplan.tcl \
	    > $(PLACE_DIR)/broken_check.log 2>&1; then \
	  echo "floorplan check passed a broken layout"; exit 1; fi
	@grep -E "FAIL" $(PLACE_DIR)/broken_check.log
	@grep -q "FAIL macros" $(PLACE_DIR)/broken_check.log && grep -q "FAIL pins" $(PLACE_DIR)/broken_check.log \
	  || { echo "floorplan check missed the turned bank or the moved pin"; exit 1; }

# layout picture, drawn large enough to show the cells and then reduced
$(LAYOUT_PICTURE): $(PLACE_DIR)/fmb.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_DEF=$< PICTURE_PNG=$(PLACE_DIR)/picture_full.png \
	  $(VIEWER) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }
	convert $(PLACE_DIR)/picture_full.png -resize 800x800 -colors 64 $@
