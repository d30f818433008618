# layout from placement through the clock tree, routing, fill and GDS
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CLOCK_CORNERS := slow typical fast

ROUTE_COMMON := flow/route_settings.tcl flow/corners.tcl flow/port_buffers.tcl

.PHONY: cts global-route detail-route route-repair final gds route clock-report clock-report-broken check-port-buffers-broken \
  final-clock-report

cts: $(CTS_DIR)/6_cts.odb
global-route: $(ROUTE_DIR)/7_global_route.odb
detail-route: $(ROUTE_DIR)/8_detail_route.odb
route-repair: $(ROUTE_DIR)/9_route_repair.odb
final: $(FINAL_DIR)/fmb.def
gds: $(FINAL_DIR)/fmb.gds
route: gds
clock-report: $(CTS_DIR)/clock.rpt
final-clock-report: $(FINAL_DIR)/clock.rpt

# stage redo by content, as in mk/flow.mk
CTS_INPUTS := $(PLACE_DIR)/5_place.hash $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES) flow/cts.tcl
GLOBAL_ROUTE_INPUTS := $(CTS_DIR)/6_cts.hash $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES) flow/global_route.tcl
DETAIL_ROUTE_INPUTS := $(ROUTE_DIR)/7_global_route.hash $(FLOW_COMMON) flow/route_settings.tcl \
  flow/detail_route.tcl
ROUTE_REPAIR_INPUTS := $(ROUTE_DIR)/8_detail_route.hash $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES) \
  flow/route_repair.tcl
FINAL_INPUTS := $(ROUTE_DIR)/9_route_repair.hash $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES) flow/finish.tcl
GDS_INPUTS := $(FINAL_DIR)/final.hash flow/gds.py

$(CTS_DIR)/6_cts.hash: $(CTS_INPUTS) FORCE
	$(call content_hash,$(CTS_INPUTS))

$(ROUTE_DIR)/7_global_route.hash: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call content_hash,$(GLOBAL_ROUTE_INPUTS))

$(ROUTE_DIR)/8_detail_route.hash: $(DETAIL_ROUTE_INPUTS) FORCE
	$(call content_hash,$(DETAIL_ROUTE_INPUTS))

$(ROUTE_DIR)/9_route_repair.hash: $(ROUTE_REPAIR_INPUTS) FORCE
	$(call content_hash,$(ROUTE_REPAIR_INPUTS))

$(FINAL_DIR)/final.hash: $(FINAL_INPUTS) FORCE
	$(call content_hash,$(FINAL_INPUTS))

$(FINAL_DIR)/gds.hash: $(GDS_INPUTS) FORCE
	$(call content_hash,$(GDS_INPUTS))

# stages
$(CTS_DIR)/6_cts.odb: $(CTS_DIR)/6_cts.hash $(PLACE_DIR)/5_place.odb
	$(call run_stage,flow/cts.tcl,$(CTS_DIR)/6_cts.log)

$(ROUTE_DIR)/7_global_route.odb: $(ROUTE_DIR)/7_global_route.hash $(CTS_DIR)/6_cts.odb
	$(call run_stage,flow/global_route.tcl,$(ROUTE_DIR)/7_global_route.log)

# the stages that route in detail run on more threads
$(ROUTE_DIR)/8_detail_route.odb: $(ROUTE_DIR)/8_detail_route.hash $(ROUTE_DIR)/7_global_route.odb
	$(FLOW_ENV) $(ROUTE_PNR) flow/detail_route.tcl > $(ROUTE_DIR)/8_detail_route.log 2>&1 \
	  || { tail -n 30 $(ROUTE_DIR)/8_detail_route.log; exit 1; }

$(ROUTE_DIR)/9_route_repair.odb: $(ROUTE_DIR)/9_route_repair.hash $(ROUTE_DIR)/8_detail_route.odb
	$(FLOW_ENV) $(ROUTE_PNR) flow/route_repair.tcl > $(ROUTE_DIR)/9_route_repair.log 2>&1 \
	  || { tail -n 30 $(ROUTE_DIR)/9_route_repair.log; exit 1; }

$(FINAL_DIR)/fmb.odb $(FINAL_DIR)/fmb.def $(FINAL_DIR)/fmb.v &: $(FINAL_DIR)/final.hash $(ROUTE_DIR)/9_route_repair.odb
	$(call run_stage,flow/finish.tcl,$(FINAL_DIR)/final.log)

# The merge names every LEF by its full path, so it does not depend on the
# folder of the DEF.
$(FINAL_DIR)/fmb.gds: $(FINAL_DIR)/gds.hash $(FINAL_DIR)/fmb.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DIR)/fmb.def $@ \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }

# port register skew and clock pin slew, one session a corner
# $(call clock_report,DATABASE,PARASITICS,REPORT)
define clock_report
	@rm -f $(3) $(3).part
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(1) CLOCK_PARASITICS=$(2) $(FLOW_ENV) $(PNR) flow/clock_report.tcl \
	    > $(3).$$corner.log 2>&1; status=$$?; \
	  grep -E "^(clock report|clk_|clock pin)" $(3).$$corner.log >> $(3).part; \
	  test $$status -eq 0 || failed="$$failed $$corner"; \
	done; \
	mv $(3).part $(3); cat $(3); \
	test -z "$$failed" || { echo "clock report failed at:$$failed"; exit 1; }
endef

$(CTS_DIR)/clock.rpt: $(CTS_DIR)/6_cts.odb flow/clock_report.tcl $(ROUTE_COMMON) $(SDC_FILES)
	$(call clock_report,$<,placement,$@)

$(FINAL_DIR)/clock.rpt: $(FINAL_DIR)/fmb.odb flow/clock_report.tcl $(ROUTE_COMMON) $(SDC_FILES)
	$(call clock_report,$<,extracted,$@)

# The same report must fail when the port register limit is 0 ps.
clock-report-broken: $(CTS_DIR)/6_cts.odb
	@if CLOCK_CORNER=slow CLOCK_DATABASE=$< CLOCK_PORT_LIMIT=0 $(FLOW_ENV) $(PNR) flow/clock_report.tcl \
	    > $(CTS_DIR)/clock_broken.log 2>&1; then \
	  echo "clock report passed a limit of 0 ps"; exit 1; fi
	@grep -E "FAIL" $(CTS_DIR)/clock_broken.log
	@grep -q "FAIL clk_core: port register" $(CTS_DIR)/clock_broken.log \
	  || { echo "clock report failed for another cause"; exit 1; }

# routed layout picture and the router's global route congestion map
PICTURE_DIR := $(BUILD)/pictures
ROUTED_DEF ?= $(FINAL_DIR)/fmb.def
GLOBAL_ROUTE_DB ?= $(ROUTE_DIR)/7_global_route.odb
ROUTED_PICTURE ?= runs/fmb_routed.png
CONGESTION_PICTURE ?= runs/fmb_congestion.png

.PHONY: picture-routed picture-congestion

picture-routed: $(ROUTED_PICTURE)
picture-congestion: $(CONGESTION_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_DEF) flow/picture_routed.tcl
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PICTURE_DIR)/routed_full.png \
	  $(VIEWER) -gui -exit flow/picture_routed.tcl > $(PICTURE_DIR)/routed.log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/routed.log; exit 1; }
	convert $(PICTURE_DIR)/routed_full.png -resize 800x800 -colors 64 -strip $@

# The picture tool can't read the router's database, so a router session
# writes the layout as DEF and the capacity and usage of every gcell.
$(PICTURE_DIR)/global_route.def $(PICTURE_DIR)/gcells.txt &: $(GLOBAL_ROUTE_DB) flow/congestion_data.tcl \
  flow/route_settings.tcl
	@mkdir -p $(PICTURE_DIR)
	CONGESTION_DB=$< CONGESTION_DEF=$(PICTURE_DIR)/global_route.def CONGESTION_DATA=$(PICTURE_DIR)/gcells.txt \
	  $(PNR) flow/congestion_data.tcl > $(PICTURE_DIR)/congestion_data.log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/congestion_data.log; exit 1; }
	@grep "over capacity" $(PICTURE_DIR)/congestion_data.log

$(CONGESTION_PICTURE): $(PICTURE_DIR)/global_route.def $(PICTURE_DIR)/gcells.txt flow/picture_congestion.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(PICTURE_DIR)/global_route.def CONGESTION_DATA=$(PICTURE_DIR)/gcells.txt \
	  PICTURE_PNG=$(PICTURE_DIR)/congestion_full.png $(VIEWER) -gui -exit flow/picture_congestion.tcl \
	  > $(PICTURE_DIR)/congestion.log 2>&1 || { tail -n 20 $(PICTURE_DIR)/congestion.log; exit 1; }
	convert $(PICTURE_DIR)/congestion_full.png +dither -colors 64 -strip $@

# worst paths of each path class at SS and FF, on the sign-off's own
# extraction, so a whole sign-off run comes first; the report remakes no
# stage of the flow
# The router's shell lacks the json package that the report reads.
PATHS_DIR := $(BUILD)/paths
PATHS_TIMER ?= openroad
PATHS_SPEF_DIR ?= $(BUILD)/signoff/fmb/parasitics

.PHONY: report-paths report-hold-buffers

report-paths: scripts/path_classes.tcl
	@mkdir -p $(PATHS_DIR)
	@for corner in SS FF; do \
	  BUILD=$(BUILD) PATHS_CORNER=$$corner PATHS_SPEF=$(PATHS_SPEF_DIR)/$$corner.spef \
	    $(PATHS_TIMER) -exit scripts/path_classes.tcl \
	    > $(PATHS_DIR)/classes_$$corner.log 2>&1 || { tail -n 20 $(PATHS_DIR)/classes_$$corner.log; exit 1; }; \
	  grep "^path classes" $(PATHS_DIR)/classes_$$corner.log; \
	done

# The port buffer check that ends each repair stage must stop on a load
# moved ahead of a port buffer.
check-port-buffers-broken: $(CTS_DIR)/6_cts.odb tests/cases/port_buffer_broken.tcl flow/port_buffers.tcl
	@if PORT_BUFFER_DB=$< $(FLOW_ENV) $(PNR) tests/cases/port_buffer_broken.tcl \
	    > $(CTS_DIR)/port_buffer_broken.log 2>&1; then \
	  echo "port buffer check passed a load ahead of a port buffer"; exit 1; fi
	@grep -E "^moved|FAIL" $(CTS_DIR)/port_buffer_broken.log
	@grep -q "port buffers: FAIL after a planted fault" $(CTS_DIR)/port_buffer_broken.log \
	  || { echo "port buffer check failed for another cause"; exit 1; }

# hold buffers of the final layout by endpoint class and by the stage that
# added them, from the stage databases
report-hold-buffers: scripts/hold_buffers.tcl
	@mkdir -p $(PATHS_DIR)
	BUILD=$(BUILD) HOLD_BUFFERS_REPORT=$(PATHS_DIR)/hold_buffers.txt $(PNR) scripts/hold_buffers.tcl \
	  > $(PATHS_DIR)/hold_buffers.log 2>&1 || { tail -n 20 $(PATHS_DIR)/hold_buffers.log; exit 1; }
	@head -n 2 $(PATHS_DIR)/hold_buffers.txt

# gcell usage of the strips between the bank fields and the notch, from the
# global route database
STRIPS_DB ?= $(ROUTE_DIR)/7_global_route.odb

.PHONY: report-strips

report-strips: flow/report_strips.tcl
	@mkdir -p $(PICTURE_DIR)
	STRIPS_DB=$(STRIPS_DB) $(FLOW_ENV) $(PNR) flow/report_strips.tcl > $(PICTURE_DIR)/strips.log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/strips.log; exit 1; }
	@grep "^strips:" $(PICTURE_DIR)/strips.log
