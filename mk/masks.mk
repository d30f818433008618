# mask layers of a metal-only revision against its base
MASKS_BASE ?= $(FINAL_DIR)/fmb.gds
MASKS_CHANGED ?= $(ECO_FINAL_DIR)/fmb.gds
MASKS_DIR := $(BUILD)/checks/masks
MASKS_BROKEN_DIR := $(BUILD)/checks/broken/masks
MASKS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# The placement blockage layer has a name only, so the GDS writer numbers
# it (31/0 on L7b) and the kit cannot name it. Another number stops the
# comparison with an unnamed layer.
MASKS_NAMES ?= 31/0=PLACEMENT_BLK
MASKS_COMPARE = $(KLAYOUT_PYTHON) scripts/compare_masks.py --tech $(MASKS_TECH) --threads $(THREADS) \
  $(addprefix --name ,$(MASKS_NAMES))

.PHONY: compare-masks compare-masks-broken

compare-masks: scripts/compare_masks.py $(MASKS_BASE) $(MASKS_CHANGED)
	@mkdir -p $(MASKS_DIR)
	$(MASKS_COMPARE) $(MASKS_BASE) $(MASKS_CHANGED) > $(MASKS_DIR)/compare.log 2>&1 \
	  || { grep "^masks:" $(MASKS_DIR)/compare.log || tail -n 20 $(MASKS_DIR)/compare.log; exit 1; }
	@grep "^masks:" $(MASKS_DIR)/compare.log

# The changed layout with one logic cell moved by a site: the comparison
# must end in exit 1, not in an error, and name the diffusion and gate
# layers among those outside the metal stack.
compare-masks-broken: scripts/compare_masks.py tests/cases/gds_cell_moved.py $(MASKS_BASE) $(MASKS_CHANGED)
	@mkdir -p $(MASKS_BROKEN_DIR)
	$(KLAYOUT_PYTHON) tests/cases/gds_cell_moved.py $(MASKS_CHANGED) $(MASKS_BROKEN_DIR)/moved.gds \
	  > $(MASKS_BROKEN_DIR)/case.log 2>&1 || { tail -n 20 $(MASKS_BROKEN_DIR)/case.log; exit 1; }
	@grep "^cell moved: .* from" $(MASKS_BROKEN_DIR)/case.log
	@status=0; $(MASKS_COMPARE) $(MASKS_BASE) $(MASKS_BROKEN_DIR)/moved.gds > $(MASKS_BROKEN_DIR)/compare.log 2>&1 \
	  || status=$$?; \
	grep "^masks:" $(MASKS_BROKEN_DIR)/compare.log || tail -n 20 $(MASKS_BROKEN_DIR)/compare.log; \
	test $$status -eq 1 || { echo "mask comparison ended with exit $$status on a moved cell"; exit 1; }
	@grep -Eq "^masks: FAIL .* outside metal and via: .*Active drawing" $(MASKS_BROKEN_DIR)/compare.log \
	  && grep -Eq "^masks: FAIL .* outside metal and via: .*Gate drawing" $(MASKS_BROKEN_DIR)/compare.log \
	  || { echo "mask comparison missed the diffusion or gate layer of the moved cell"; exit 1; }
