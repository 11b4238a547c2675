# benches, cases and model tests of the change sum_overflow
# the copy's generator writes its cases into the copy, and the copy's benches read them through +cases
SUM_OVERFLOW_CASES := $(SUM_OVERFLOW_SRC)/tests/cases
SUM_OVERFLOW_SIM := $(SUM_OVERFLOW_WORK)/sim
SUM_OVERFLOW_TILE_RUNS := $(TILE_RUNS) test=sum_overflow
SUM_OVERFLOW_ENGINE_RUNS := $(ENGINE_RUNS) test=sum_overflow

SUM_OVERFLOW_TILE_FILES = $(SIM_MODELS) $(addprefix $(SUM_OVERFLOW_SRC)/,$(COMMON_RTL) $(TILE_RTL) tb/bench_pkg.sv tb/tile_tb.sv)
SUM_OVERFLOW_ENGINE_FILES = $(PLL_MODEL) $(SIM_MODELS) \
  $(addprefix $(SUM_OVERFLOW_SRC)/,$(COMMON_RTL) $(TILE_RTL) $(ENGINE_RTL) tb/bench_pkg.sv tb/engine_tb.sv)

.PHONY: sum-overflow-cases model-test-sum-overflow sim-tile-sum-overflow sim-engine-sum-overflow \
  sim-tile-sum-overflow-4state sim-engine-sum-overflow-4state sim-sum-overflow

sum-overflow-cases: $(SUM_OVERFLOW_CASES)/generated

# every case is written again, so the copy's released cases come from the changed generator too
$(SUM_OVERFLOW_CASES)/generated: $(SUM_OVERFLOW_SRC)/applied
	cd $(SUM_OVERFLOW_SRC) && $(PYTHON) -m model.generate --out tests/cases
	@touch $@

model-test-sum-overflow: $(SUM_OVERFLOW_SRC)/applied
	cd $(SUM_OVERFLOW_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

$(SUM_OVERFLOW_SIM)/tile/Vtile_tb: $(SUM_OVERFLOW_SRC)/applied $(SIM_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module tile_tb --Mdir $(@D) -o $(@F) $(SUM_OVERFLOW_TILE_FILES)
	@touch $@

$(SUM_OVERFLOW_SIM)/engine/Vengine_tb: $(SUM_OVERFLOW_SRC)/applied $(SIM_MODELS) $(PLL_MODEL)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module engine_tb --Mdir $(@D) -o $(@F) $(SUM_OVERFLOW_ENGINE_FILES)
	@touch $@

sim-tile-sum-overflow: $(SUM_OVERFLOW_SIM)/tile/Vtile_tb $(SUM_OVERFLOW_CASES)/generated
	tests/run_bench.sh $(SUM_OVERFLOW_SIM)/tile/logs $(TILE_PERIOD_NS) $< +cases=$(SUM_OVERFLOW_CASES) \
	  -- $(SUM_OVERFLOW_TILE_RUNS)

sim-engine-sum-overflow: $(SUM_OVERFLOW_SIM)/engine/Vengine_tb $(SUM_OVERFLOW_CASES)/generated
	tests/run_bench.sh $(SUM_OVERFLOW_SIM)/engine/logs $(ENGINE_PERIOD_NS) $< +cases=$(SUM_OVERFLOW_CASES) \
	  -- $(SUM_OVERFLOW_ENGINE_RUNS)

sim-tile-sum-overflow-4state: $(SUM_OVERFLOW_CASES)/generated
	@mkdir -p $(SUM_OVERFLOW_SIM)/tile_4state
	@printf '%s\n' $(SUM_OVERFLOW_TILE_FILES) > $(SUM_OVERFLOW_SIM)/tile_4state/files.f
	tests/run_bench.sh $(SUM_OVERFLOW_SIM)/tile_4state/logs $(TILE_PERIOD_NS) \
	  $(call SIMULATOR_BENCH,$(SUM_OVERFLOW_SIM)/tile_4state/files.f,tile_tb) +cases=$(SUM_OVERFLOW_CASES) \
	  -- $(SUM_OVERFLOW_TILE_RUNS)

sim-engine-sum-overflow-4state: $(SUM_OVERFLOW_CASES)/generated
	@mkdir -p $(SUM_OVERFLOW_SIM)/engine_4state
	@printf '%s\n' $(SUM_OVERFLOW_ENGINE_FILES) > $(SUM_OVERFLOW_SIM)/engine_4state/files.f
	tests/run_bench.sh $(SUM_OVERFLOW_SIM)/engine_4state/logs $(ENGINE_PERIOD_NS) \
	  $(call SIMULATOR_BENCH,$(SUM_OVERFLOW_SIM)/engine_4state/files.f,engine_tb) +cases=$(SUM_OVERFLOW_CASES) \
	  -- $(SUM_OVERFLOW_ENGINE_RUNS)

sim-sum-overflow: model-test-sum-overflow sim-tile-sum-overflow sim-engine-sum-overflow sim-tile-sum-overflow-4state \
  sim-engine-sum-overflow-4state
