PLL_REPORT := $(CHECKS)/pll_report
PLL_RUNS := func_ss func_ff shift_ss shift_ff
PLL_FIGURES := $(PLL_RUNS:%=$(PLL_REPORT)/%.figures)
PLL_FAULT_FIGURES := $(PLL_RUNS:%=$(PLL_REPORT)_fault/%.figures)
PLL_TILE_VIEWS := $(dir $(CHECK_TILE_LEF))

.PHONY: pll-report pll-report-fault

# interface timing
# the engine with the tile views, each mode and corner timed on its own
$(PLL_FIGURES): PLL_CONSTRAINTS := constraints
$(PLL_FAULT_FIGURES): PLL_CONSTRAINTS := $(PLL_REPORT)_fault/constraints
$(PLL_FAULT_FIGURES): $(PLL_REPORT)_fault/constraints/engine_func.sdc $(PLL_REPORT)_fault/constraints/engine_shift.sdc

$(PLL_FIGURES) $(PLL_FAULT_FIGURES): FORCE
	@echo "pll interface $(flat_mode) $(flat_corner)"
	@mkdir -p $(@D) && rm -f $@
	@MODE=$(flat_mode) CORNER=$(flat_corner) LIBS="$(LIBS_$(flat_corner))" \
	  MACRO_LIBS="$(SRAM_LIBS) $(PLL_TILE_VIEWS)tile_$(call lower,$(flat_corner)).lib views/pll/pll_$(call lower,$(flat_corner)).lib" \
	  NETLIST=$(CHECK_ENGINE_NETLIST) SPEF=$(CHECK_PARASITICS_ENGINE)/$(flat_corner).spef \
	  SDC=$(PLL_CONSTRAINTS)/engine_$(flat_mode).sdc FIGURES=$@ REPORT=$(basename $@) \
	  $(PNR) $(PNR_FLAGS) -log $(basename $@).log scripts/pll_report.tcl > /dev/null 2>&1 \
	  || echo "$(flat_mode) $(flat_corner) stopped, see $(basename $@).log"

# summary
# the keep-out and drop checks run again with their output kept beside the timing figures, so that no earlier report is taken
# $(call pll_summary,folder,constraints)
pll_summary = \
  { $(MAKE) --no-print-directory -s check-pll-keepout CHECKS=$(1); echo "exit $$?"; } > $(1)/keepout.out 2>&1; \
  { $(MAKE) --no-print-directory -s check-pll-ir; echo "exit $$?"; } > $(1)/ir.out 2>&1; \
  $(PYTHON) scripts/pll_report.py --dir $(1) --constraints $(2) --keepout $(1)/keepout.out --ir $(1)/ir.out --summary $(1)/summary.txt

pll-report: $(PLL_FIGURES)
	@$(call pll_summary,$(PLL_REPORT),constraints)

# a copy of the constraints with the lock bound cut from one ring period to 10 ps
$(PLL_REPORT)_fault/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e 's/^set_max_delay 10000 \(-ignore_clock_latency -from \[get_pins u_pll\/lock\]\)/set_max_delay 10 \1/' $< > $@

# expect_fail keeps its output under CHECKS, which here is the fault run's own folder
pll-report-fault: CHECKS := $(PLL_REPORT)_fault
pll-report-fault: $(PLL_FAULT_FIGURES)
	@$(call expect_fail,$(call pll_summary,$(PLL_REPORT)_fault,$(PLL_REPORT)_fault/constraints),^PLL REPORT FAIL)
