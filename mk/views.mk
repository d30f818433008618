# hand-off views of the routed block
VIEWS_DIR := $(BUILD)/views
VIEWS_LOG_DIR := $(VIEWS_DIR)/work
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_BROKEN_DIR := $(VIEWS_LOG_DIR)/broken

VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fmb_$(corner).lib $(VIEWS_DIR)/fmb_$(corner).spef)
VIEWS_ABSTRACT := $(VIEWS_DIR)/fmb.lef $(VIEWS_DIR)/fmb.v $(VIEWS_DIR)/fmb_pins.csv \
  $(VIEWS_MODES:%=$(VIEWS_DIR)/fmb_%.sdc)

.PHONY: views check-views check-views-broken

views: $(VIEWS_DIR)/fmb.gds $(VIEWS_ABSTRACT) $(VIEWS_TIMING)

# redo by content, with the content_hash of mk/flow.mk
# The hash of the finish stage stands for the routed database.
VIEWS_INPUTS := $(FINAL_DIR)/final.hash flow/views.tcl $(FLOW_COMMON) $(ROUTE_COMMON) $(SDC_FILES)

$(VIEWS_LOG_DIR)/views.hash: $(VIEWS_INPUTS) FORCE
	$(call content_hash,$(VIEWS_INPUTS))

# Each corner runs in a session of its own, as does the abstract.
$(VIEWS_DIR)/fmb_%.lib $(VIEWS_DIR)/fmb_%.spef: $(VIEWS_LOG_DIR)/views.hash $(FINAL_DIR)/fmb.odb
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* $(FLOW_ENV) $(PNR) flow/views.tcl > $(VIEWS_LOG_DIR)/timing_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOG_DIR)/timing_$*.log; exit 1; }

$(VIEWS_ABSTRACT) &: $(VIEWS_LOG_DIR)/views.hash $(FINAL_DIR)/fmb.odb
	VIEWS_DIR=$(VIEWS_DIR) $(FLOW_ENV) $(PNR) flow/views.tcl > $(VIEWS_LOG_DIR)/abstract.log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOG_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/fmb.gds: $(FINAL_DIR)/fmb.gds
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/fmb.gds $@.part
	mv $@.part $@

# own check of the views against the routed layout
VIEWS_CHECK = tclsh scripts/check_views.tcl $(1) $(FINAL_DIR)/fmb.def $(PLATFORM_DIR)

check-views: views
	$(call VIEWS_CHECK,$(VIEWS_DIR))

# Each case spoils one view, and the check must fail on it with the
# fault named after the case.
VIEWS_BROKEN_CASES := notch:notch lef_size:size unparsed:input missing_port:ports missing_setup:arcs \
  wrong_corner:corner missing_file:input

check-views-broken: views tests/cases/views_broken.tcl scripts/check_views.tcl
	@rm -rf $(VIEWS_BROKEN_DIR)
	@for entry in $(VIEWS_BROKEN_CASES); do \
	  case_name=$${entry%%:*}; fault=$${entry##*:}; folder=$(VIEWS_BROKEN_DIR)/$$case_name; \
	  mkdir -p $$folder; \
	  tclsh tests/cases/views_broken.tcl $$case_name $(VIEWS_DIR) $$folder > $$folder/case.log 2>&1 \
	    || { cat $$folder/case.log; exit 1; }; \
	  if $(call VIEWS_CHECK,$$folder) > $$folder/check.log 2>&1; then \
	    echo "views check passed the case $$case_name"; exit 1; fi; \
	  grep "FAIL" $$folder/check.log | sed "s/^/$$case_name: /"; \
	  grep -q "^views check: FAIL $$fault:" $$folder/check.log \
	    || { echo "views check failed the case $$case_name, but not on $$fault"; exit 1; }; \
	done

# outline and pins against release 1.0: the abstract's size and every pin
# equal the released LEF's, and the pin order file is unchanged
RELEASE_BASE ?= 8fa673b
RELEASE_BASE_DIR := $(VIEWS_LOG_DIR)/release_base

.PHONY: check-abstract

# $(call compare_abstract,VIEWS_FOLDER)
define compare_abstract
	@mkdir -p $(RELEASE_BASE_DIR)
	git show $(RELEASE_BASE):views/fmb.lef > $(RELEASE_BASE_DIR)/fmb.lef
	git show $(RELEASE_BASE):views/fmb_pins.csv > $(RELEASE_BASE_DIR)/fmb_pins.csv
	tclsh scripts/compare_abstract.tcl $(RELEASE_BASE_DIR)/fmb.lef $(1)/fmb.lef
	cmp $(RELEASE_BASE_DIR)/fmb_pins.csv $(1)/fmb_pins.csv && echo "pin order: PASS, equal to release $(RELEASE_BASE)"
endef

check-abstract: views scripts/compare_abstract.tcl
	$(call compare_abstract,$(VIEWS_DIR))
