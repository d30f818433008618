# reference model of the design's function
# The reference model stays as locked at release 1.3. eco/model.patch gives
# it the lane rule and ID of release 1.3.1 in a copy under the build folder,
# and the design file that the sign-off reads names that copy.
REFERENCE_DIR := $(BUILD)/reference
REFERENCE_MODEL := $(REFERENCE_DIR)/fmb_reference.sv
REFERENCE_PATCH := eco/model.patch
SIGNOFF_DESIGN := $(REFERENCE_DIR)/design.json
TB_MODEL := $(REFERENCE_MODEL)

.PHONY: model-copy

model-copy: $(REFERENCE_MODEL) $(SIGNOFF_DESIGN)

$(REFERENCE_MODEL): model/fmb_reference.sv $(REFERENCE_PATCH)
	@mkdir -p $(@D)
	patch -s -o - model/fmb_reference.sv < $(REFERENCE_PATCH) > $@.part
	mv $@.part $@

$(SIGNOFF_DESIGN): design.json $(REFERENCE_MODEL)
	sed 's#"model/fmb_reference.sv"#"$(REFERENCE_MODEL)"#' design.json > $@.part
	@test $$(grep -c '"$(REFERENCE_MODEL)"' $@.part) -eq 2 || { echo "reference: model path not replaced in $@"; exit 1; }
	mv $@.part $@
