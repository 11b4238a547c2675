CHECKS := $(BUILD)/checks
SIGNOFF ?= signoff
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_TILE := $(SIGNOFF_RUNS)/tile
SIGNOFF_ENGINE := $(SIGNOFF_RUNS)/engine
PYTHON ?= python3

# routed views of both levels
# sign-off writes each level's final netlist and parasitics, the flows write the final layouts
CHECK_TILE_NETLIST ?= $(SIGNOFF_TILE)/layout/final.v
CHECK_ENGINE_NETLIST ?= $(SIGNOFF_ENGINE)/layout/final.v
CHECK_TILE_DEF ?= $(BUILD)/tile/final.def
CHECK_ENGINE_DEF ?= $(BUILD)/engine/final.def
CHECK_TILE_LEF ?= $(BUILD)/tile/views/tile.lef
CHECK_PARASITICS_TILE ?= $(SIGNOFF_TILE)/parasitics
CHECK_PARASITICS_ENGINE ?= $(SIGNOFF_ENGINE)/parasitics
CHECK_IR_TILE ?= $(SIGNOFF_TILE)/ir
CHECK_IR_ENGINE ?= $(SIGNOFF_ENGINE)/ir
PLL_LEF := views/pll/pll.lef

# drop is taken at the typical corner, as sign-off computes it
SUPPLY_VOLTS := 0.70

# speed grade
# the checks whose figures depend on the core period run once more on the same layouts with the 833 ps constraints
# (FUNC_SUFFIX names them), the speed grade's sign-off runs and its limits; SPEED_GRADE is the grade's configuration name
FUNC_SUFFIX ?=
SPEED_GRADE := 1200mhz
func_sdc = $(if $(filter func,$(2)),$(1)_func$(FUNC_SUFFIX).sdc,$(1)_$(2).sdc)

check_lefs = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)"
engine_lefs = $(check_lefs) MACRO_LEFS="$(CHECK_TILE_LEF) $(PLL_LEF)"

# run a layout script and show its report, which must end in a pass
# $(call run_check,script,report,environment)
run_check = mkdir -p $(dir $(2)) && rm -f $(2) && \
  { $(3) REPORT=$(2) $(PNR) $(PNR_FLAGS) -log $(2:.rpt=.log) $(1) > /dev/null 2>&1; status=$$?; \
    if [ -s $(2) ]; then cat $(2); else echo "no report from $(1), see $(2:.rpt=.log)"; fi; \
    [ $$status -eq 0 ] && tail -1 $(2) | grep -q ' PASS'; }

# a check that must fail on its bad input
# $(call expect_fail,command,verdict)
expect_fail = { $(1); status=$$?; } | tee $(CHECKS)/fault.out; \
  if grep -q '$(2)' $(CHECKS)/fault.out; then echo "failed on its bad input, as it must"; else echo "did not fail on its bad input"; false; fi

.PHONY: checks checks-faults signoff check-parasitics-tile check-parasitics-engine check-scan-tile check-scan-engine check-flat-timing check-tile-outline check-channels \
  check-slvt check-pll-ir check-pll-keepout check-scan-fault check-scan-bound-fault check-flat-timing-fault check-tile-outline-fault \
  check-channels-fault check-slvt-fault check-pll-keepout-fault check-pll-ir-fault bumps check-bumps check-bumps-fault \
  check-spares check-spares-tile check-spares-engine check-spares-fault

# the checks of a layout, and those of the base that the release keeps
LAYOUT_CHECKS := check-scan-tile check-scan-engine check-flat-timing check-tile-outline check-channels check-slvt check-pll-ir \
  check-pll-keepout pll-report check-bumps check-spares
LAYOUT_FAULTS := check-scan-fault check-scan-bound-fault check-flat-timing-fault check-tile-outline-fault check-channels-fault check-slvt-fault \
  check-pll-keepout-fault check-pll-ir-fault pll-report-fault check-bumps-fault power-breakdown-fault check-spares-fault

checks: $(LAYOUT_CHECKS) check-base-netlist check-base-digest

checks-faults: $(LAYOUT_FAULTS) check-base-netlist-fault check-base-digest-fault

# the speed grade's checks, on the same layouts with its constraints, sign-off runs and limits
SIGNOFF_SPEED_TILE := $(SIGNOFF_RUNS)/tile_$(SPEED_GRADE)
SIGNOFF_SPEED_ENGINE := $(SIGNOFF_RUNS)/engine_$(SPEED_GRADE)
SPEED_CHECKS := check-flat-timing pll-report
SPEED_FAULTS := check-flat-timing-fault pll-report-fault check-pll-ir-fault
speed_checks = $(MAKE) --no-print-directory CHECKS=$(BUILD)/checks_$(SPEED_GRADE) FUNC_SUFFIX=_$(SPEED_GRADE) \
  PLL_CONFIG=signoff/engine_$(SPEED_GRADE).toml PLL_LIMITS=signoff/engine_$(SPEED_GRADE).limits.toml CHECK_POWER_ENGINE=$(SIGNOFF_SPEED_ENGINE)/power/instances.tsv \
  CHECK_TILE_REPORT=$(SIGNOFF_SPEED_TILE)/report.json CHECK_IR_TILE=$(SIGNOFF_SPEED_TILE)/ir CHECK_IR_ENGINE=$(SIGNOFF_SPEED_ENGINE)/ir

.PHONY: checks-speed checks-faults-speed
checks-speed:
	$(speed_checks) -k $(SPEED_CHECKS)

checks-faults-speed:
	$(speed_checks) -k $(SPEED_FAULTS)

# scan shift
# cell models come from the kit's Liberty
SCAN_MODELS := sim/models/icg_cell.sv sim/models/fakeram_256x128.sv sim/models/fakeram_256x64.sv
TILE_SCAN_CLOCKS := clk clk ring_clk
ENGINE_SCAN_CLOCKS := $(foreach tile,0 1 2 3,clk_ref clk_ref ring_clk) clk_ref ring_clk
# longest core chain allowed, which the engine's flow also holds its splice to
ENGINE_SCAN_BOUNDS = clk_ref=$(ENGINE_SCAN_MAX_FLOPS)

$(CHECKS)/cells.v: $(LIBS_TT)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(CHECKS)/cells.log 2>&1 || { tail $(CHECKS)/cells.log; false; }

scan_shift = $(PYTHON) scripts/scan_shift.py --cells $(CHECKS)/cells.v

check-scan-tile: $(CHECKS)/cells.v
	$(scan_shift) --top tile --netlist $(CHECK_TILE_NETLIST) --clocks $(TILE_SCAN_CLOCKS) \
	  --models $(SCAN_MODELS) --out $(CHECKS)/scan/tile

check-scan-engine: $(CHECKS)/cells.v
	$(scan_shift) --top engine --blocks tile --netlist $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_NETLIST) --clocks $(ENGINE_SCAN_CLOCKS) \
	  --max-flops $(ENGINE_SCAN_BOUNDS) --models $(SCAN_MODELS) sim/models/pll_model_ctrl.sv sim/models/pll.sv --out $(CHECKS)/scan/engine

# two flops of chain 0 trade scan inputs in a copy of the tile's netlist
check-scan-fault: $(CHECKS)/cells.v
	@$(call expect_fail,$(scan_shift) --fault swap --top tile --netlist $(CHECK_TILE_NETLIST) --clocks $(TILE_SCAN_CLOCKS) \
	  --models $(SCAN_MODELS) --out $(CHECKS)/scan/tile_fault,^SCAN FAIL)

# a copy of the engine's netlist in which the spine's core chain starts behind the end of chain 0
check-scan-bound-fault: $(CHECKS)/cells.v
	@$(call expect_fail,$(scan_shift) --fault join --top engine --blocks tile --netlist $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_NETLIST) \
	  --clocks $(ENGINE_SCAN_CLOCKS) --max-flops $(ENGINE_SCAN_BOUNDS) --models $(SCAN_MODELS) sim/models/pll_model_ctrl.sv sim/models/pll.sv \
	  --out $(CHECKS)/scan/engine_bound_fault,^  chain 12: .* over the bound)

# own extraction
# for flat timing before a level's sign-off run has written its parasitics
check-parasitics-tile:
	@mkdir -p $(CHECKS)/parasitics
	$(check_lefs) MACRO_LEFS="$(SRAM_LEFS)" DEF=$(CHECK_TILE_DEF) RULES=$(EXTRACTION_RULES) OUT=$(CHECKS)/parasitics/tile CORNERS="SS FF" \
	  $(PNR) $(PNR_FLAGS) -log $(CHECKS)/parasitics/tile.log scripts/extract_parasitics.tcl > /dev/null 2>&1

check-parasitics-engine:
	@mkdir -p $(CHECKS)/parasitics
	$(engine_lefs) DEF=$(CHECK_ENGINE_DEF) RULES=$(EXTRACTION_RULES) OUT=$(CHECKS)/parasitics/engine CORNERS="SS FF" \
	  $(PNR) $(PNR_FLAGS) -log $(CHECKS)/parasitics/engine.log scripts/extract_parasitics.tcl > /dev/null 2>&1

# flat timing
# each mode and corner in a session of its own, so that generated clocks take one corner's latency
FLAT := $(CHECKS)/flat_timing
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_FIGURES := $(FLAT_SESSIONS:%=$(FLAT)/%.figures)
FAULT_FIGURES := $(FLAT_SESSIONS:%=$(FLAT)_fault/%.figures)
upper = $(subst s,S,$(subst f,F,$(1)))
lower = $(subst S,s,$(subst F,f,$(1)))
flat_mode = $(word 1,$(subst _, ,$(notdir $(basename $@))))
flat_corner = $(call upper,$(word 2,$(subst _, ,$(notdir $(basename $@)))))

$(FLAT_FIGURES): FLAT_CONSTRAINTS := constraints
$(FAULT_FIGURES): FLAT_CONSTRAINTS := $(FLAT)_fault/constraints
$(FAULT_FIGURES): $(FLAT)_fault/constraints/engine_func$(FUNC_SUFFIX).sdc $(FLAT)_fault/constraints/engine_shift.sdc

# a session that stops leaves its figures incomplete, which the summary refuses
$(FLAT_FIGURES) $(FAULT_FIGURES): FORCE
	@echo "flat timing $(flat_mode) $(flat_corner)"
	@mkdir -p $(@D) && rm -f $@
	@MODE=$(flat_mode) CORNER=$(flat_corner) LIBS="$(LIBS_$(flat_corner))" MACRO_LIBS="$(SRAM_LIBS) views/pll/pll_$(call lower,$(flat_corner)).lib" \
	  TILE_NETLIST=$(CHECK_TILE_NETLIST) ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
	  TILE_SPEF=$(CHECK_PARASITICS_TILE)/$(flat_corner).spef ENGINE_SPEF=$(CHECK_PARASITICS_ENGINE)/$(flat_corner).spef \
	  SDC="$(call func_sdc,$(FLAT_CONSTRAINTS)/engine,$(flat_mode)) $(call func_sdc,constraints/flat,$(flat_mode))" FIGURES=$@ REPORT=$(basename $@) \
	  $(PNR) $(PNR_FLAGS) -log $(basename $@).log scripts/flat_timing.tcl > /dev/null 2>&1 \
	  || echo "$(flat_mode) $(flat_corner) stopped, see $(basename $@).log"

check-flat-timing: $(FLAT_FIGURES)
	$(PYTHON) scripts/flat_summary.py --dir $(FLAT)

# a copy of the constraints with a 300 ps core period and 700 ps of source latency, which setup, insertion and the
# clock gate enables must refuse
$(FLAT)_fault/constraints/engine_func$(FUNC_SUFFIX).sdc: constraints/engine_func$(FUNC_SUFFIX).sdc
	@mkdir -p $(@D)
	sed -e 's/-period [0-9]* /-period 300 /' $< > $@
	echo 'set_clock_latency -source 700 [get_clocks clk_core]' >> $@

$(FLAT)_fault/constraints/engine_shift.sdc: constraints/engine_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

check-flat-timing-fault: $(FAULT_FIGURES)
	@$(call expect_fail,$(PYTHON) scripts/flat_summary.py --dir $(FLAT)_fault,^CLOCK INSERTION FAIL)
	@$(call expect_fail,$(PYTHON) scripts/flat_summary.py --dir $(FLAT)_fault,^CLOCK GATING FAIL)

# tile utilization and outline
check-tile-outline:
	@$(call run_check,scripts/tile_outline.tcl,$(CHECKS)/tile_outline.rpt,$(check_lefs) MACRO_LEFS="$(SRAM_LEFS)" DEF=$(CHECK_TILE_DEF))

# a copy of the tile's layout on a square outline
check-tile-outline-fault:
	@mkdir -p $(CHECKS)/faults
	sed -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 \1 ) ;/' $(CHECK_TILE_DEF) > $(CHECKS)/faults/tile_square.def
	@$(call expect_fail,$(call run_check,scripts/tile_outline.tcl,$(CHECKS)/faults/tile_outline.rpt,$(check_lefs) MACRO_LEFS="$(SRAM_LEFS)" DEF=$(CHECKS)/faults/tile_square.def),^TILE OUTLINE FAIL)

# channels between the tiles of a pair
check-channels:
	@$(call run_check,scripts/engine_channels.tcl,$(CHECKS)/channels.rpt,$(engine_lefs) DEF=$(CHECK_ENGINE_DEF))

# a copy of the engine's layout with the north-east tile 10 um further north
check-channels-fault:
	@mkdir -p $(CHECKS)/faults
	perl -pe 's/^(\s*- u_tile1 tile \+ \w+ \( )(\d+) (\d+)/$$1.$$2." ".($$3 + 10000)/e' $(CHECK_ENGINE_DEF) > $(CHECKS)/faults/engine_channel.def
	@$(call expect_fail,$(call run_check,scripts/engine_channels.tcl,$(CHECKS)/faults/channels.rpt,$(engine_lefs) DEF=$(CHECKS)/faults/engine_channel.def),^CHANNELS FAIL)

# slvt share
check-slvt:
	$(PYTHON) scripts/slvt_share.py --top engine --block tile --netlist $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_NETLIST)

# a copy of the tile's netlist with every RVT cell taken as SLVT
check-slvt-fault:
	@mkdir -p $(CHECKS)/faults
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_NETLIST) > $(CHECKS)/faults/tile_slvt.v
	@$(call expect_fail,$(PYTHON) scripts/slvt_share.py --top engine --block tile --netlist $(CHECK_ENGINE_NETLIST) $(CHECKS)/faults/tile_slvt.v,^SLVT FAIL)

# static drop at the pll
# sign-off's drop map holds one node for the PLL, at its centre, so the grid is solved again (mk/pll.mk) to read every via stack on
# its supply pins
CHECK_POWER_ENGINE ?= $(SIGNOFF_ENGINE)/power/instances.tsv
CHECK_TILE_REPORT ?= $(SIGNOFF_TILE)/report.json
PLL_GRID := $(CHECKS)/pll_grid
PLL_NETS := VDD VSS
pll_ir = $(PYTHON) scripts/pll_ir.py --engine-ir $(CHECK_IR_ENGINE) --tile-ir $(CHECK_IR_TILE) --volts $(SUPPLY_VOLTS) --grid $(1)

check-pll-ir: $(PLL_NETS:%=$(PLL_GRID)/%.raw)
	$(call pll_ir,$(PLL_GRID))

# the grid solved with the PLL drawing ten times its power, and a copy of the solved grid with the via stacks of the first VDD pin shape
# moved 100 um east, where the grid has no node
check-pll-ir-fault: $(PLL_NETS:%=$(PLL_GRID)_fault/%.raw) $(PLL_NETS:%=$(PLL_GRID)/%.raw)
	@$(call expect_fail,$(call pll_ir,$(PLL_GRID)_fault),^PLL IR FAIL)
	@mkdir -p $(PLL_GRID)_lost
	for file in powers.tsv $(foreach net,$(PLL_NETS),$(net).raw $(net).sp $(net).voltage.csv); do ln -sf $(abspath $(PLL_GRID))/$$file $(PLL_GRID)_lost/$$file; done
	cp $(PLL_GRID)/VSS.stacks.csv $(PLL_GRID)_lost/VSS.stacks.csv
	awk -F, -v OFS=, '$$1 == 1 && $$6 != "" { $$6 += 100000; $$8 += 100000 } { print }' $(PLL_GRID)/VDD.stacks.csv > $(PLL_GRID)_lost/VDD.stacks.csv
	@$(call expect_fail,$(call pll_ir,$(PLL_GRID)_lost),^PLL IR FAIL)

# pll keep-out
check-pll-keepout:
	@$(call run_check,scripts/pll_keepout.tcl,$(CHECKS)/pll_keepout.rpt,$(engine_lefs) DEF=$(CHECK_ENGINE_DEF))

# a copy of the engine's layout with one spine cell moved to 2 um east of the pll, and the plain wires of the pll's lock net
# taken from M4 to M3; segments that end in a via keep their layer, or the copy would not read
check-pll-keepout-fault:
	@mkdir -p $(CHECKS)/faults
	perl -pe 'if (!$$moved && s/^(\s*- \S+ \w+_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+/$${1}37000 20000/) { $$moved = 1 }' \
	  -e 'if (/^\s*- /) { $$lock = /\( u_pll lock \)/ } s/(ROUTED|NEW) M4 (\( [^()]* \) \( [^()]* \))\s*$$/$$1 M3 $$2\n/ if $$lock' \
	  $(CHECK_ENGINE_DEF) > $(CHECKS)/faults/engine_keepout.def
	@$(call expect_fail,$(call run_check,scripts/pll_keepout.tcl,$(CHECKS)/faults/pll_keepout.rpt,$(engine_lefs) DEF=$(CHECKS)/faults/engine_keepout.def),^PLL KEEPOUT FAIL)

# bump sources
# the sign-off configuration's feed points are written from the M9 straps of the grid script
bump_sources = $(PYTHON) scripts/bump_sources.py --pdn $(1) --config $(or $(2),signoff/engine.toml)

# both speed grades judge the same layout, so both configurations carry the same points
bumps:
	$(call bump_sources,flow/engine/pdn.tcl)
	$(call bump_sources,flow/engine/pdn.tcl,signoff/engine_1200mhz.toml)

check-bumps:
	$(call bump_sources,flow/engine/pdn.tcl) --check --def $(CHECK_ENGINE_DEF)
	$(call bump_sources,flow/engine/pdn.tcl,signoff/engine_1200mhz.toml) --check --def $(CHECK_ENGINE_DEF)

# a copy of the grid script with the M9 straps 1 um further east, and a copy of the configuration whose first VSS point is moved
# onto the VDD strap 3.2 um east of it
check-bumps-fault:
	@mkdir -p $(CHECKS)/faults
	perl -pe 's/^(add_pdn_stripe -grid engine -layer M9 .*-offset )([\d.]+)/$$1.($$2 + 1)/e' flow/engine/pdn.tcl > $(CHECKS)/faults/pdn_m9_offset.tcl
	@$(call expect_fail,$(call bump_sources,$(CHECKS)/faults/pdn_m9_offset.tcl) --check --def $(CHECK_ENGINE_DEF),^BUMPS FAIL)
	perl -pe 'if (/^sources\.VSS/) { $$vss = 1 } if ($$vss && !$$moved && s/\["M9", ([\d.]+),/"[\"M9\", " . ($$1 + 3.2) . ","/e) { $$moved = 1 }' \
	  signoff/engine.toml > $(CHECKS)/faults/engine_bump.toml
	@$(call expect_fail,$(call bump_sources,flow/engine/pdn.tcl,$(CHECKS)/faults/engine_bump.toml) --check --def $(CHECK_ENGINE_DEF),lies on no M9 strap of VSS)

# spare cells
# counts, ties, open outputs, fixed status, chains and reach against the plan
SPARE_PLAN := designs/spares.json
spares = $(PYTHON) scripts/check_spares.py --plan $(SPARE_PLAN) --level $(1) --def $(2) --lef $(TECH_LEF) $(CELL_LEFS) $(3) --report $(4)

check-spares: check-spares-tile check-spares-engine

# after a metal-only change the tile's spares are judged with the change's table of used spares and the base's layout
SPARES_USED ?=
SPARES_BASE ?=
check-spares-tile:
	@$(call spares,tile,$(CHECK_TILE_DEF),$(SRAM_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED) --base-def $(SPARES_BASE)),$(CHECKS)/spares/tile.rpt)

check-spares-engine:
	@$(call spares,engine,$(CHECK_ENGINE_DEF),$(CHECK_TILE_LEF) $(PLL_LEF),$(CHECKS)/spares/engine.rpt)

# a copy of the tile's layout with the first spare gate input taken off its tie net, and one with the first spare placed
# but not fixed
check-spares-fault:
	@mkdir -p $(CHECKS)/faults
	perl -pe 'if (!$$done && s/ \( spare_g\d+_(?:inv|buf|nand|nor|xor|xnor|ao|aoi|oai)\d+ \w+ \)//) { $$done = 1 }' \
	  $(CHECK_TILE_DEF) > $(CHECKS)/faults/tile_spare_open.def
	@$(call expect_fail,$(call spares,tile,$(CHECKS)/faults/tile_spare_open.def,$(SRAM_LEFS),$(CHECKS)/faults/spares_open.rpt),^  spare_g[0-9]*_[a-z]*[0-9]*/[A-Z0-9]* is open$$)
	perl -pe 'if (!$$done && s/^(\s*- spare_\S+ \S+ .*\+ )FIXED /$${1}PLACED /) { $$done = 1 }' $(CHECK_TILE_DEF) > $(CHECKS)/faults/tile_spare_placed.def
	@$(call expect_fail,$(call spares,tile,$(CHECKS)/faults/tile_spare_placed.def,$(SRAM_LEFS),$(CHECKS)/faults/spares_placed.rpt),^  spare_[a-z0-9_]* is not FIXED but PLACED$$)

# whole sign-off
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
SIGNOFF_TILE_TARGETS ?= tile tile-eco tile-gds tile-views
SIGNOFF_ENGINE_TARGETS ?= engine engine-eco engine-gds

# the tiles are signed off before the engines, at both periods side by side, because each engine run takes its tile run's
# verdict when it starts
# the sign-off runs stand on lines of their own, so that make -n prints them and runs nothing
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_FAILED = echo "sign-off of $(1)" >> $(CHECKS)/signoff.failed
signoff:
	$(MAKE) $(SIGNOFF_TILE_TARGETS)
	$(MAKE) $(SIGNOFF_ENGINE_TARGETS)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/signoff.failed
	{ $(SIGNOFF) run signoff/tile.toml --out $(SIGNOFF_TILE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_tile.log 2>&1 || $(call SIGNOFF_FAILED,the tile); } & \
	  { $(SIGNOFF) run signoff/tile_$(SPEED_GRADE).toml --out $(SIGNOFF_SPEED_TILE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_tile_$(SPEED_GRADE).log 2>&1 || $(call SIGNOFF_FAILED,the tile at the speed grade); } & wait
	@cat $(CHECKS)/signoff_tile.log $(CHECKS)/signoff_tile_$(SPEED_GRADE).log
	{ $(SIGNOFF) run signoff/engine.toml --out $(SIGNOFF_ENGINE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_engine.log 2>&1 || $(call SIGNOFF_FAILED,the engine); } & \
	  { $(SIGNOFF) run signoff/engine_$(SPEED_GRADE).toml --out $(SIGNOFF_SPEED_ENGINE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_engine_$(SPEED_GRADE).log 2>&1 || $(call SIGNOFF_FAILED,the engine at the speed grade); } & wait
	@cat $(CHECKS)/signoff_engine.log $(CHECKS)/signoff_engine_$(SPEED_GRADE).log
	$(MAKE) -k checks || echo "own checks" >> $(CHECKS)/signoff.failed
	$(MAKE) -k checks-speed || echo "own checks at the speed grade" >> $(CHECKS)/signoff.failed
	@if [ -s $(CHECKS)/signoff.failed ]; then echo "failed:"; cat $(CHECKS)/signoff.failed; false; fi

# stream port timing against axis_clk as it leaves the engine, for the integration notes
AXIS_REPORT := $(CHECKS)/axis_report
AXIS_FIGURES := $(AXIS_REPORT)/ss.figures $(AXIS_REPORT)/ff.figures
axis_corner = $(call upper,$(notdir $(basename $@)))

.PHONY: axis-report
$(AXIS_FIGURES): FORCE
	@mkdir -p $(@D) && rm -f $@
	@CORNER=$(axis_corner) LIBS="$(LIBS_$(axis_corner)) $(SRAM_LIBS) $(dir $(CHECK_TILE_LEF))tile_$(notdir $(basename $@)).lib views/pll/pll_$(notdir $(basename $@)).lib" \
	  NETLIST=$(CHECK_ENGINE_NETLIST) SPEF=$(CHECK_PARASITICS_ENGINE)/$(axis_corner).spef SDC=constraints/engine_func.sdc FIGURES=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(basename $@).log scripts/axis_report.tcl > /dev/null 2>&1 || { echo "axis report $(axis_corner) stopped, see $(basename $@).log"; false; }
	@grep -q '^complete 1$$' $@

axis-report: $(AXIS_FIGURES)
	@for figures in $^; do echo "== $$figures"; cat $$figures; done

# power by part and by unit
# POWER_BUILD and POWER_TAG write the tables of another build, such as a release's, beside these
POWER_BUILD ?= $(BUILD)
POWER_TAG ?= breakdown
power_breakdown = $(PYTHON) scripts/power_breakdown.py --build $(POWER_BUILD) --sram-enable ce_in

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	$(power_breakdown) --level tile --csv runs/power_$(POWER_TAG)_tile.csv
	$(power_breakdown) --level engine --block tile --csv runs/power_$(POWER_TAG)_engine.csv

# a copy of the tile's power table cut inside a row, and a copy of the limits without the SRAM supply figures
power-breakdown-fault:
	@mkdir -p $(CHECKS)/faults/limits
	head -c 3000000 $(POWER_BUILD)/signoff/tile/power/instances.tsv > $(CHECKS)/faults/instances_cut.tsv
	sed -e '/^macro_mw/d' signoff/tile.limits.toml > $(CHECKS)/faults/limits/tile.limits.toml
	@$(call expect_fail,$(power_breakdown) --level tile --instances $(CHECKS)/faults/instances_cut.tsv --csv $(CHECKS)/faults/power_cut.csv,^POWER BREAKDOWN FAIL)
	@$(call expect_fail,$(power_breakdown) --level tile --limits $(CHECKS)/faults/limits --csv $(CHECKS)/faults/power_supply.csv,^POWER BREAKDOWN FAIL)
