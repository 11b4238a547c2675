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
$(PLL_FAULT_FIGURES): $(PLL_REPORT)_fault/constraints/engine_func$(FUNC_SUFFIX).sdc $(PLL_REPORT)_fault/constraints/engine_shift.sdc

$(PLL_FIGURES) $(PLL_FAULT_FIGURES): FORCE
	@echo "pll interface $(flat_mode) $(flat_corner)"
	@mkdir -p $(@D) && rm -f $@
	@MODE=$(flat_mode) CORNER=$(flat_corner) LIBS="$(LIBS_$(flat_corner))" \
	  MACRO_LIBS="$(SRAM_LIBS) $(PLL_TILE_VIEWS)tile_$(call lower,$(flat_corner)).lib views/pll/pll_$(call lower,$(flat_corner)).lib" \
	  NETLIST=$(CHECK_ENGINE_NETLIST) SPEF=$(CHECK_PARASITICS_ENGINE)/$(flat_corner).spef \
	  SDC=$(call func_sdc,$(PLL_CONSTRAINTS)/engine,$(flat_mode)) FIGURES=$@ REPORT=$(basename $@) \
	  $(PNR) $(PNR_FLAGS) -log $(basename $@).log scripts/pll_report.tcl > /dev/null 2>&1 \
	  || echo "$(flat_mode) $(flat_corner) stopped, see $(basename $@).log"

# summary
# the keep-out and drop checks run again with their output kept beside the timing figures, so that no earlier report is taken
# $(call pll_summary,folder,constraints)
pll_summary = \
  { $(MAKE) --no-print-directory -s check-pll-keepout CHECKS=$(1); echo "exit $$?"; } > $(1)/keepout.out 2>&1; \
  { $(MAKE) --no-print-directory -s check-pll-ir; echo "exit $$?"; } > $(1)/ir.out 2>&1; \
  $(PYTHON) scripts/pll_report.py --dir $(1) --constraints $(2) --func-suffix "$(FUNC_SUFFIX)" --keepout $(1)/keepout.out --ir $(1)/ir.out \
    --summary $(1)/summary.txt

# the grid's solutions are prerequisites too, so that a parallel make solves them once
pll-report: $(PLL_FIGURES) $(PLL_NETS:%=$(PLL_GRID)/%.raw)
	@$(call pll_summary,$(PLL_REPORT),constraints)

# a copy of the constraints with the lock bound cut from one ring period to 10 ps
$(PLL_REPORT)_fault/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e 's/^set_max_delay 10000 \(-ignore_clock_latency -from \[get_pins u_pll\/lock\]\)/set_max_delay 10 \1/' $< > $@

# expect_fail keeps its output under CHECKS, which here is the fault run's own folder
pll-report-fault: CHECKS := $(PLL_REPORT)_fault
pll-report-fault: $(PLL_FAULT_FIGURES) $(PLL_NETS:%=$(PLL_GRID)/%.raw)
	@$(call expect_fail,$(call pll_summary,$(PLL_REPORT)_fault,$(PLL_REPORT)_fault/constraints),^PLL REPORT FAIL)

# own analysis of the engine's grid
# the engine's sign-off loads and bump sources go to the router's drop analysis, which writes the grid as a SPICE deck; ngspice solves
# the deck again, because only its solution holds every node of the grid
SPICE ?= ngspice
# the configuration gives the bump sources and the limits the PLL's own power, so a speed grade's pair can stand in
PLL_CONFIG ?= signoff/engine.toml
PLL_LIMITS ?= signoff/engine.limits.toml
PLL_GRID_INPUTS = $(CHECK_ENGINE_DEF) $(CHECK_TILE_LEF) $(PLL_LEF) $(CHECK_POWER_ENGINE) $(CHECK_TILE_REPORT) $(PLL_CONFIG) \
  $(PLL_LIMITS) scripts/pll_grid_inputs.py scripts/pll_grid.tcl
PLL_SCALE :=
$(PLL_GRID)_fault/powers.tsv: PLL_SCALE := --scale u_pll=10

# the inputs are summed rather than named as prerequisites, so that the check never starts a layout, and the grid is solved again
# only on new content
$(PLL_GRID)/inputs.sum $(PLL_GRID)_fault/inputs.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(PLL_GRID_INPUTS) > $@.new || { rm -f $@.new; false; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLL_GRID)/powers.tsv $(PLL_GRID)_fault/powers.tsv: %/powers.tsv: %/inputs.sum
	$(PYTHON) scripts/pll_grid_inputs.py --config $(PLL_CONFIG) --limits $(PLL_LIMITS) --power $(CHECK_POWER_ENGINE) \
	  --block tile=$(CHECK_TILE_REPORT) --volts $(SUPPLY_VOLTS) $(PLL_SCALE) --out $(@D)

# $(call pll_grid_rules,folder,net)
define pll_grid_rules
$(1)/$(2).sp $(1)/$(2).stacks.csv $(1)/$(2).voltage.csv &: $(1)/powers.tsv
	$(engine_lefs) DEF=$(CHECK_ENGINE_DEF) NET=$(2) POWER_NET=VDD GROUND_NET=VSS VOLTS=$(SUPPLY_VOLTS) PLL=u_pll PIN_LAYER=M8 STRAP_LAYER=M9 \
	  POWERS=$(1)/powers.tsv SOURCES=$(1)/$(2).vsrc OUT=$(1) $(PNR) $(PNR_FLAGS) -log $(1)/$(2).log scripts/pll_grid.tcl > /dev/null 2>&1 \
	  || { grep -h FAIL $(1)/$(2).log || echo "grid analysis of $(2) stopped, see $(1)/$(2).log"; false; }

$(1)/$(2).raw: $(1)/$(2).sp
	sed -e '/^\.\(OPTION\|OP\|SAVE\|END\)\b/d' $$< > $(1)/$(2).network.sp
	printf '* $(2) grid\n.options klu\n.include $(2).network.sp\n.control\nset filetype=ascii\nop\nwrite $(2).raw\n.endc\n.end\n' > $(1)/$(2).cir
	rm -f $$@ && cd $(1) && $(SPICE) -b $(2).cir > $(2).solve.log 2>&1 || { tail -5 $(2).solve.log; false; }
	@test -s $$@ || { echo "no solution in $$@, see $(1)/$(2).solve.log"; false; }
endef
$(foreach folder,$(PLL_GRID) $(PLL_GRID)_fault,$(foreach net,$(PLL_NETS),$(eval $(call pll_grid_rules,$(folder),$(net)))))
