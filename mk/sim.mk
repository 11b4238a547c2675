include tools/sim.mk

SIM_BUILD := build/sim
VERILATOR ?= verilator
PYTHON ?= python3

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
TILE_RTL = $(sort $(wildcard rtl/tile/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv)))
ENGINE_RTL = $(sort $(wildcard rtl/engine/*_pkg.sv)) $(filter-out %_pkg.sv rtl/engine/pll.sv,$(sort $(wildcard rtl/engine/*.sv)))
SIM_MODELS = sim/models/fakeram_256x128.sv sim/models/fakeram_256x64.sv sim/models/icg_cell.sv sim/models/ao22_cell.sv
PLL_MODEL = sim/models/pll_model_ctrl.sv sim/models/pll.sv

TILE_FILES = $(SIM_MODELS) $(COMMON_RTL) $(TILE_RTL) tb/bench_pkg.sv tb/tile_tb.sv
ENGINE_FILES = $(PLL_MODEL) $(SIM_MODELS) $(COMMON_RTL) $(TILE_RTL) $(ENGINE_RTL) tb/bench_pkg.sv tb/engine_tb.sv
EDGE_FILES = $(PLL_MODEL) $(SIM_MODELS) $(COMMON_RTL) $(TILE_RTL) $(ENGINE_RTL) tests/reset_edges_tb.sv
FOUR_STATE_FILES = $(PLL_MODEL) $(SIM_MODELS) $(COMMON_RTL) $(TILE_RTL) $(ENGINE_RTL) tests/four_state_tb.sv

# the first clock of each bench, given last on every run
TILE_PERIOD_NS := 1.0
ENGINE_PERIOD_NS := 10.0

# one run a word, plusargs joined by commas
TILE_RUNS := \
  test=directed \
  test=limits \
  test=random_1,seed=1,gap=30,ready=60 \
  test=random_2,seed=2,gap=60,ready=30 \
  test=reset_core,seed=3,gap=20,ready=70 \
  test=reset_ring,seed=4,gap=20,ready=80 \
  test=overhead \
  test=workload \
  test=zero_first \
  test=stall,seed=7,ready=10 \
  test=reset_run,seed=8,gap=20,ready=70 \
  test=sum_overflow

ENGINE_RUNS := \
  test=directed \
  test=stall,seed=5 \
  test=random_1,seed=1,gap=30,ready=60 \
  test=random_2,seed=2,gap=60,ready=30 \
  test=reset_core,seed=3,gap=20,ready=70 \
  test=reset_ring,seed=4,gap=20,ready=80 \
  test=lock,seed=6,gap=10,ready=80 \
  test=apply \
  test=bypass_start,never_lock=1 \
  test=workload \
  test=reset_run,seed=9,gap=20,ready=70 \
  test=sum_overflow \
  test=speed_workload \
  test=speed_reset_core \
  test=speed_reset_ring

# the engine's cases at the edges of the resets and of a loss of lock, each of which failed on the design before its mend
EDGE_RUNS := \
  test=ring_reset_apply \
  test=ring_reset_clear \
  test=lock_split \
  test=lock_pulse \
  test=status_in_reset

VERILATOR_BENCH = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

.PHONY: model-test cases sim-tile sim-engine sim-edges sim-tile-4state sim-engine-4state xcheck xcheck-fault sim mutant-traces survivor-proofs

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

cases:
	$(PYTHON) -m model.generate --out tests/cases

$(SIM_BUILD)/tile/Vtile_tb: $(TILE_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module tile_tb --Mdir $(@D) -o $(@F) $(TILE_FILES)

$(SIM_BUILD)/engine/Vengine_tb: $(ENGINE_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module engine_tb --Mdir $(@D) -o $(@F) $(ENGINE_FILES)

$(SIM_BUILD)/edges/Vreset_edges_tb: $(EDGE_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module reset_edges_tb --Mdir $(@D) -o $(@F) $(EDGE_FILES)

sim-edges: $(SIM_BUILD)/edges/Vreset_edges_tb
	tests/run_bench.sh $(SIM_BUILD)/edges/logs $(ENGINE_PERIOD_NS) $< -- $(EDGE_RUNS)

sim-tile: $(SIM_BUILD)/tile/Vtile_tb
	tests/run_bench.sh $(SIM_BUILD)/tile/logs $(TILE_PERIOD_NS) $< -- $(TILE_RUNS)

sim-engine: $(SIM_BUILD)/engine/Vengine_tb
	tests/run_bench.sh $(SIM_BUILD)/engine/logs $(ENGINE_PERIOD_NS) $< -- $(ENGINE_RUNS)

sim-tile-4state:
	@mkdir -p $(SIM_BUILD)/tile_4state
	@printf '%s\n' $(TILE_FILES) > $(SIM_BUILD)/tile_4state/files.f
	tests/run_bench.sh $(SIM_BUILD)/tile_4state/logs $(TILE_PERIOD_NS) \
	  $(call SIMULATOR_BENCH,$(SIM_BUILD)/tile_4state/files.f,tile_tb) -- $(TILE_RUNS)

sim-engine-4state:
	@mkdir -p $(SIM_BUILD)/engine_4state
	@printf '%s\n' $(ENGINE_FILES) > $(SIM_BUILD)/engine_4state/files.f
	tests/run_bench.sh $(SIM_BUILD)/engine_4state/logs $(ENGINE_PERIOD_NS) \
	  $(call SIMULATOR_BENCH,$(SIM_BUILD)/engine_4state/files.f,engine_tb) -- $(ENGINE_RUNS)

xcheck:
	@mkdir -p $(SIM_BUILD)/four_state
	@printf '%s\n' $(FOUR_STATE_FILES) > $(SIM_BUILD)/four_state/files.f
	$(call SIMULATOR_BENCH,$(SIM_BUILD)/four_state/files.f,four_state_tb) > $(SIM_BUILD)/four_state/check.log 2>&1 || true
	@grep -e 'FOUR STATE' -e 'unknown in' $(SIM_BUILD)/four_state/check.log
	@grep -q '^FOUR STATE PASS' $(SIM_BUILD)/four_state/check.log

# the same check on a copy whose tile leaves rsp_last undriven, which must fail
XCHECK_FAULT := $(SIM_BUILD)/four_state_fault
xcheck-fault:
	@rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)
	@cp -r rtl $(XCHECK_FAULT)/rtl
	sed -i 's/\.rsp_last *(rsp_last)/.rsp_last ()/' $(XCHECK_FAULT)/rtl/tile/tile.sv
	@printf '%s\n' $(subst rtl/,$(XCHECK_FAULT)/rtl/,$(FOUR_STATE_FILES)) > $(XCHECK_FAULT)/files.f
	$(call SIMULATOR_BENCH,$(XCHECK_FAULT)/files.f,four_state_tb) > $(XCHECK_FAULT)/check.log 2>&1 || true
	@grep -e 'FOUR STATE' -e 'unknown in' $(XCHECK_FAULT)/check.log
	@grep -q '^FOUR STATE FAIL' $(XCHECK_FAULT)/check.log
	@grep -q 'tile rsp_last' $(XCHECK_FAULT)/check.log

# the surviving mutants, each made by hand on a scratch copy and traced at the ports against the design
mutant-traces:
	$(PYTHON) tests/mutant_traces.py --out $(SIM_BUILD)/mutant_traces --verilator $(VERILATOR)

# properties of the tile behind the same survivors, proved for all inputs, each with a fault that must fail
survivor-proofs:
	$(PYTHON) tests/survivor_proofs.py --out $(SIM_BUILD)/survivor_proofs

sim: model-test sim-tile sim-engine sim-edges sim-tile-4state sim-engine-4state xcheck
