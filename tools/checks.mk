# four-state simulation (poppy) for the own checks in mk/checks.mk
POPPY ?= poppy

# $(call four_state_sim,FILE_LIST,CELL_LIBRARIES,TOP,SEED,LOG)
four_state_sim = $(POPPY) sim -f $(1) $(addprefix -v ,$(2)) --top $(3) --seed $(4) -nospecify > $(5) 2>&1
