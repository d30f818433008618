SIM_DIR ?= $(BUILD)/tb
SIM_JOBS ?= 4
SIM_PERIOD_NS ?= 0.666

TB_TOP := fmb_tb
TB_INCLUDE := tb
TB_MODEL ?= model/fmb_reference.sv
TB_FILES := $(TB_MODEL) tb/link_source.sv tb/link_sink.sv tb/core_port_driver.sv \
            tb/register_host.sv tb/fmb_tb.sv
TB_HEADERS := $(wildcard tb/*.svh)
TB_CELLS := $(sort $(wildcard tb/cells/*.v))
SIM_RTL ?= $(wildcard rtl/*.sv)
SIM_MACROS ?= $(wildcard macros/fakeram7_*.v)

# one entry a run, its plusargs joined by commas
TB_RUNS := test=workload test=ordering test=streams test=engines test=tasks test=registers \
           test=reset_core test=reset_reg test=links test=banks test=random test=random,seed=2

SIM_SOURCES := $(SIM_RTL) $(SIM_MACROS) $(TB_CELLS) $(TB_FILES)
SIM_BENCH := $(SIM_DIR)/bench/V$(TB_TOP)

.PHONY: sim sim-two-state sim-build

$(SIM_BENCH): $(SIM_SOURCES) $(TB_HEADERS)
	mkdir -p $(SIM_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
	  -I$(TB_INCLUDE) --top $(TB_TOP) -Mdir $(SIM_DIR)/bench $(SIM_SOURCES) > $(SIM_DIR)/bench.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/bench.log; exit 1; }

sim-build: $(SIM_BENCH)

# A run passes when its last line before the simulator's own report is BENCH PASS.
sim-two-state: $(SIM_BENCH)
	@echo $(TB_RUNS) | tr ' ' '\n' | xargs -P $(SIM_JOBS) -I{} sh -c \
	  '$(SIM_BENCH) $$(echo {} | sed "s/^/+/; s/,/ +/g") +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/{}.log 2>&1; true'
	@failed=0; for run in $(TB_RUNS); do \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(SIM_DIR)/$$run.log | tail -1); \
	  printf '%-24s %s\n' $$run "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; grep -h '^FIGURE ' $(SIM_DIR)/test=workload.log; exit $$failed

$(SIM_DIR)/poppy.f: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' +incdir+$(TB_INCLUDE) $(SIM_SOURCES) > $@

# every run in four states
sim: $(SIM_DIR)/poppy.f $(TB_HEADERS)
	@echo $(TB_RUNS) | tr ' ' '\n' | xargs -P $(SIM_JOBS) -I{} sh -c \
	  'poppy sim -f $(SIM_DIR)/poppy.f --top $(TB_TOP) --timescale 1ns/1ps --cache $(SIM_DIR)/poppy \
	     --seed $$(echo {} | sed -n "s/.*seed=\([0-9]*\).*/\1/p" | grep . || echo 1) \
	     $$(echo {} | sed "s/^/+/; s/,/ +/g") +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/{}.poppy.log 2>&1; true'
	@failed=0; for run in $(TB_RUNS); do \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(SIM_DIR)/$$run.poppy.log | tail -1); \
	  printf '%-24s %s\n' $$run "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; grep -h '^FIGURE ' $(SIM_DIR)/test=workload.poppy.log; exit $$failed
