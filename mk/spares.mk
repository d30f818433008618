# spare clusters and revision ties on the routed layout
SPARES_DEF ?= $(FINAL_DIR)/fmb.def
# the spares that a metal-only change uses, as its stage lists them beside its layout
SPARES_USED ?= $(wildcard $(dir $(SPARES_DEF))spares_used.txt)
SPARES_DIR := $(BUILD)/checks/spares
SPARES_BROKEN_DIR := $(BUILD)/checks/broken/spares
SPARES_PICTURE ?= runs/fmb_spares.png

.PHONY: check-spares check-spares-broken picture-spares

check-spares: $(SPARES_DEF)
	@mkdir -p $(SPARES_DIR)
	BUILD=$(BUILD) SPARES_DEF=$(SPARES_DEF) SPARES_USED=$(SPARES_USED) $(VIEWER) -exit scripts/check_spares.tcl > $(SPARES_DIR)/check.log 2>&1 \
	  || { grep "^spares check" $(SPARES_DIR)/check.log || tail -n 20 $(SPARES_DIR)/check.log; exit 1; }
	@grep "^spares check" $(SPARES_DIR)/check.log

# A spare NAND input on a functional net and clusters moved into the
# notch: the check must fail on both.
check-spares-broken: $(SPARES_DEF) tests/cases/spares_broken.tcl
	@mkdir -p $(SPARES_BROKEN_DIR)
	BUILD=$(BUILD) SPARES_DEF=$(SPARES_DEF) BROKEN_DEF=$(SPARES_BROKEN_DIR)/broken.def \
	  $(VIEWER) -exit tests/cases/spares_broken.tcl > $(SPARES_BROKEN_DIR)/case.log 2>&1 \
	  || { tail -n 20 $(SPARES_BROKEN_DIR)/case.log; exit 1; }
	@if BUILD=$(BUILD) SPARES_DEF=$(SPARES_BROKEN_DIR)/broken.def SPARES_USED=$(SPARES_USED) $(VIEWER) -exit scripts/check_spares.tcl \
	    > $(SPARES_BROKEN_DIR)/check.log 2>&1; then \
	  echo "spares check passed a broken layout"; exit 1; fi
	@grep "^spares check: FAIL" $(SPARES_BROKEN_DIR)/check.log
	@grep -q "^spares check: FAIL inputs: .*spare_0_nand2 A" $(SPARES_BROKEN_DIR)/check.log \
	  && grep -q "^spares check: FAIL distance" $(SPARES_BROKEN_DIR)/check.log \
	  || { echo "spares check missed the spare input on a functional net or the moved clusters"; exit 1; }

# layout picture with the clusters and revision ties highlighted
$(SPARES_PICTURE): $(SPARES_DEF) flow/picture_spares.tcl
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PICTURE_DIR)/spares_full.png SPARES_USED=$(SPARES_USED) \
	  $(VIEWER) -gui -exit flow/picture_spares.tcl > $(PICTURE_DIR)/spares.log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/spares.log; exit 1; }
	convert $(PICTURE_DIR)/spares_full.png -resize 800x800 -colors 64 -strip $@

picture-spares: $(SPARES_PICTURE)
