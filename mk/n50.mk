# derivative N50: the release-1.3.1 netlist in the outline with a 50% notch
# N50 is laid out by the same stages in its own folder, from the patched
# copy's synthesized netlist, with the floorplan choices of
# flow/layouts/n50.tcl. Its make runs in the patched copy, so that the views,
# reports and own checks read the sources of release 1.3.1.
N50_DIR ?= $(BUILD)/n50
N50_MAKE = $(MAKE) -C $(ECO_SOURCE_DIR) BUILD=$(abspath $(N50_DIR)) LAYOUT=n50 \
  NETLIST=$(abspath $(ECO_DIR))/synth/fmb.v UTILIZATION_DEF=$(abspath $(N50_DIR))/place/fmb.def

.PHONY: n50 n50-place n50-global-route n50-sub

n50: eco-synth
	$(N50_MAKE) gds

n50-place: eco-synth
	$(N50_MAKE) place layout-timing

n50-global-route: eco-synth
	$(N50_MAKE) global-route

# any target of the tree on N50's layout: make n50-sub N50_TARGET=TARGETS
n50-sub: eco-synth
	$(N50_MAKE) $(N50_TARGET)
