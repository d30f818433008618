# derivative N50: the block's netlist in the outline with a 50% notch
# N50 is laid out by the same stages in its own folder, from the block's
# synthesized netlist, with the floorplan choices of flow/layouts/n50.tcl.
N50_DIR ?= $(BUILD)/n50
N50_MAKE = $(MAKE) BUILD=$(abspath $(N50_DIR)) LAYOUT=n50 \
  NETLIST=$(abspath $(SYNTH_DIR))/fmb.v UTILIZATION_DEF=$(abspath $(N50_DIR))/place/fmb.def

.PHONY: n50 n50-place n50-global-route n50-sub

n50: synth
	$(N50_MAKE) gds

n50-place: synth
	$(N50_MAKE) place layout-timing

n50-global-route: synth
	$(N50_MAKE) global-route

# any target of the tree on N50's layout: make n50-sub N50_TARGET=TARGETS
n50-sub: synth
	$(N50_MAKE) $(N50_TARGET)
