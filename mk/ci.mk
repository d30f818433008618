# continuous integration, side by side where the inputs allow
# More jobs would not shorten the run, which waits on the flow and then on
# the layout checks. Five kept it under ten busy threads (runs/ci.rst).
CI_JOBS ?= 5

# The longest entries come first, so that they take a free job slot before
# the short checks. The layout checks on the routed block end last, after
# synthesis, placement, clock tree, routing and GDS.
# The proof of the final netlist and its broken case run in this make, on
# the final database. A second make, as in equiv-final, would write the
# proof's netlist and the stage hashes while this one reads them.
CI_TARGETS := bench mutants layout-checks early check-views final-clock-report equiv-layout \
  synth place layout-timing check-floorplan check-floorplan-broken gds check-views-broken \
  clock-report-broken check-port-buffers-broken equiv-layout-broken check-own check-own-broken \
  n50 n50-early n50-equiv ci-n50-own n50-layout-checks
CI_FLAGS := -j $(CI_JOBS) --output-sync=target --no-print-directory EQUIV_LAYOUT=$(BUILD)/final/fmb.odb CI_TIMES=1

# wall time of every recipe line but the content hashes, printed with its output
ifdef CI_TIMES
SHELL = $(if $(filter %.hash,$@),/bin/sh,/usr/bin/time -f time:\ $@\ %e\ s /bin/sh)
endif

# N50
# Its own checks take the load latency from the block's bench, which runs
# the same sources, so N50 has no bench or mutant run of its own here. The
# checks and their broken cases share one make, because two makes beside
# each other wrote the same cell models at once.
.PHONY: ci-n50-own

ci-n50-own: n50 bench
	$(N50_CHECK_MAKE) check-own check-floorplan check-own-broken check-floorplan-broken \
	  LATENCY_LIMITS=signoff/fmb_n50.limits.toml LATENCY_SOURCE=$(abspath $(SIGNOFF_DIR))/bench/report.json
