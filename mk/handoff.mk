HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CONSTRAINTS ?= constraints
# the layouts handed off, which make handoff sets to the release's (mk/eco.mk)
HANDOFF_TILE_DIR ?= $(BUILD)/tile
HANDOFF_ENGINE_DIR ?= $(BUILD)/engine
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE_DIR)/views
HANDOFF_ENGINE_DB := $(HANDOFF_ENGINE_DIR)/final.odb
HANDOFF_PLL_VIEWS ?= views/pll
HANDOFF_TOLERANCE_PS := 3
HANDOFF_VIEW_HOOKS ?= tools/hooks/views.tcl
# the commit whose build the hand-off is made from, when that is not the one checked out
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD || echo ' with uncommitted changes')
lower_case = $(shell echo $(1) | tr A-Z a-z)
upper_case = $(shell echo $(1) | tr a-z A-Z)

# inputs that the hand-off takes as they stand
# a missing one stops the target, so a hand-off is never written from part of a build
define require
@for path in $(1); do test -s $$path || { echo "hand-off input missing: $$path"; exit 1; }; done
endef

# engine views
# each corner in its own session, on the routed engine and the sign-off run's parasitics
# the timer's own settings for the models are in the view hooks
ENGINE_VIEWS := $(HANDOFF)/engine/views
ENGINE_VIEW_SDC := $(HANDOFF_WORK)/engine_func_views.sdc
ENGINE_VIEW_INPUTS := $(HANDOFF_VIEW_HOOKS) $(HANDOFF_ENGINE_DB) $(HANDOFF_TILE_VIEWS)/tile.lef $(HANDOFF_PLL_VIEWS)/pll.lef \
  $(foreach corner,ss tt ff,$(HANDOFF_TILE_VIEWS)/tile_$(corner).lib $(HANDOFF_PLL_VIEWS)/pll_$(corner).lib) \
  $(foreach corner,SS TT FF,$(SIGNOFF_ENGINE)/parasitics/$(corner).spef $(SIGNOFF_ENGINE)/timing/func/$(corner)/sta.tsv)

# the model is written from each input pin, and the readback drives the data inputs as sign-off does, so only
# ring_clk keeps its driving cell, whose delay belongs in the ring reference register's latency
# a model has no inner clock source either, so the core clock starts at clk_ref and the locked PLL is taken as a
# zero delay there, and the stream ports are timed against clk_ref
$(ENGINE_VIEW_SDC): $(HANDOFF_CONSTRAINTS)/engine_func.sdc mk/handoff.mk
	@mkdir -p $(@D)
	sed -e 's|^\(set_driving_cell .*\) \[all_inputs\]$$|\1 [get_ports ring_clk]|' \
	  -e 's|^\(create_clock -name clk_core -period 1000\) \[get_pins u_pll/clk_out\]$$|\1 [get_ports clk_ref]\nset_assigned_delay -cell -from [get_pins u_pll/clk_ref] -to [get_pins u_pll/clk_out] 0|' \
	  $< > $@.new
	@test "$$(grep -c '^set_driving_cell ' $@.new)" = 1
	@grep -q '^set_driving_cell .* \[get_ports ring_clk\]$$' $@.new
	@grep -q '^create_clock -name clk_core -period 1000 \[get_ports clk_ref\]$$' $@.new
	@grep -q '^set_assigned_delay -cell -from \[get_pins u_pll/clk_ref\]' $@.new
	@mv $@.new $@

engine_view = VIEW_HOOKS=$(HANDOFF_VIEW_HOOKS) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS= RC_FILE=$(RC_FILE) PNR_DONT_USE="$(PNR_DONT_USE)" \
  TILE_LEF=$(HANDOFF_TILE_VIEWS)/tile.lef PLL_LEF=$(HANDOFF_PLL_VIEWS)/pll.lef SDC=$(ENGINE_VIEW_SDC) CLOCK_TREE_BUILT=1 \
  LIBS="$(LIBS_$(1))" MACRO_LIBS="$(HANDOFF_TILE_VIEWS)/tile_$(call lower_case,$(1)).lib $(HANDOFF_PLL_VIEWS)/pll_$(call lower_case,$(1)).lib" \
  INPUT_DB=$(HANDOFF_ENGINE_DB) SPEF=$(SIGNOFF_ENGINE)/parasitics/$(1).spef CORNER=$(call lower_case,$(1)) VIEW_DIR=$(HANDOFF_WORK)/engine_views \
  SIGNOFF_FACTS=$(SIGNOFF_ENGINE)/timing/func/$(1)/sta.tsv

# the views follow the content of the layout and of the sign-off run, which a later run may rewrite in place
$(HANDOFF_WORK)/engine_views.stamp: $(ENGINE_VIEW_SDC) flow/engine/views.tcl $(ENGINE_FLOW) FORCE
	$(call require,$(ENGINE_VIEW_INPUTS))
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) $(ENGINE_VIEW_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/engine_views.done: $(HANDOFF_WORK)/engine_views.stamp
	@mkdir -p $(HANDOFF_WORK)/engine_views
	@rm -f $@
	@$(call engine_view,SS) WRITE_LEF=1 $(call run_pnr,flow/engine/views.tcl,$(HANDOFF_WORK)/engine_views_ss.log)
	@$(call engine_view,TT) $(call run_pnr,flow/engine/views.tcl,$(HANDOFF_WORK)/engine_views_tt.log)
	@$(call engine_view,FF) $(call run_pnr,flow/engine/views.tcl,$(HANDOFF_WORK)/engine_views_ff.log)
	@touch $@

$(HANDOFF)/engine/engine.lef $(HANDOFF)/engine/engine_ss.lib $(HANDOFF)/engine/engine_tt.lib $(HANDOFF)/engine/engine_ff.lib: $(HANDOFF_WORK)/engine_views.done
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/engine_views/$(@F) $@

# each input's own worst hold path
# on the routed engine with the sign-off run's parasitics and the read-back's constraints, because sign-off keeps
# only each endpoint's worst path and so has no hold figure of their own for many inputs
$(HANDOFF_WORK)/readback/own_paths_%.tsv: $(HANDOFF_WORK)/engine_views.done scripts/readback_port_paths.tcl scripts/readback_constraints.tcl
	$(call require,$(SIGNOFF_ENGINE)/layout/final.v $(SIGNOFF_ENGINE)/parasitics/$(call upper_case,$*).spef $(HANDOFF_WORK)/engine_views/engine_$*.budgets)
	@mkdir -p $(@D) && rm -f $@
	@CORNER=$(call upper_case,$*) VIEW_HOOKS=$(HANDOFF_VIEW_HOOKS) LIBS="$(LIBS_$(call upper_case,$*))" \
	  MACRO_LIBS="$(HANDOFF_TILE_VIEWS)/tile_$*.lib $(HANDOFF_PLL_VIEWS)/pll_$*.lib" NETLIST=$(SIGNOFF_ENGINE)/layout/final.v \
	  SPEF=$(SIGNOFF_ENGINE)/parasitics/$(call upper_case,$*).spef BUDGETS=$(HANDOFF_WORK)/engine_views/engine_$*.budgets OUT=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(@:.tsv=.log) scripts/readback_port_paths.tcl > /dev/null 2>&1; \
	  if [ -s $@ ]; then tail -1 $(@:.tsv=.log); else grep 'OWN PATHS' $(@:.tsv=.log) || echo "no own paths, see $(@:.tsv=.log)"; false; fi

.SECONDARY: $(foreach corner,ss tt ff,$(HANDOFF_WORK)/readback/own_paths_$(corner).tsv)

# engine views read back
# each corner's model and the abstract in a fresh session, port by port against the sign-off run's own paths,
# and at input hold against each port's own worst path
readback_views_env = CORNER=$(call upper_case,$(1)) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) LIBS="$(LIBS_$(call upper_case,$(1)))" \
  VIEW_LEF=$(HANDOFF)/engine/engine.lef BUDGETS=$(HANDOFF_WORK)/engine_views/engine_$(1).budgets NETLIST=$(SIGNOFF_ENGINE)/layout/final.v \
  SIGNOFF_FACTS=$(SIGNOFF_ENGINE)/timing/func/$(call upper_case,$(1))/sta.tsv OWN_PATHS=$(HANDOFF_WORK)/readback/own_paths_$(1).tsv

$(HANDOFF_WORK)/readback_engine_%.rpt: $(HANDOFF)/engine/engine.lef $(HANDOFF)/engine/engine_%.lib $(HANDOFF_WORK)/readback/own_paths_%.tsv \
  scripts/readback_engine_views.tcl scripts/readback_constraints.tcl
	@rm -f $@
	@$(call readback_views_env,$*) WORK_DIR=$(HANDOFF_WORK)/readback REPORT=$@ VIEW_LIB=$(HANDOFF)/engine/engine_$*.lib \
	  $(PNR) $(PNR_FLAGS) -log $(@:.rpt=.log) scripts/readback_engine_views.tcl > /dev/null 2>&1; \
	  if [ -s $@ ]; then cat $@; else echo "no report, see $(@:.rpt=.log)"; false; fi

$(HANDOFF)/engine/readback_views.txt: $(foreach corner,ss tt ff,$(HANDOFF_WORK)/readback_engine_$(corner).rpt)
	cat $^ > $@
	@! grep -q ' FAIL' $@

# a copy of the slow model with 20 ps more on every delay of m_axis_tdata[95]
.PHONY: handoff-views-fault
handoff-views-fault: $(HANDOFF)/engine/engine.lef $(HANDOFF)/engine/engine_ss.lib $(HANDOFF_WORK)/readback/own_paths_ss.tsv \
  scripts/readback_engine_views.tcl scripts/readback_constraints.tcl
	@mkdir -p $(HANDOFF_WORK)/faults $(CHECKS)
	perl -pe '$$pin = /"m_axis_tdata\[95\]"/ if /^\s*pin\(/; $$delay = /^\s*cell_/ if /^\s*\w+\(\w+\) *\{/; $$values ||= $$pin && $$delay && /^\s*values\(/; s/(-?\d+(?:\.\d+)?)/$$1 + 20/ge if $$values; $$values = 0 if /\);/' \
	  $(HANDOFF)/engine/engine_ss.lib > $(HANDOFF_WORK)/faults/engine_ss.lib
	@! cmp -s $(HANDOFF)/engine/engine_ss.lib $(HANDOFF_WORK)/faults/engine_ss.lib
	@$(call expect_fail,$(call readback_views_env,ss) WORK_DIR=$(HANDOFF_WORK)/faults REPORT=$(HANDOFF_WORK)/faults/readback_engine_ss.rpt \
	  VIEW_LIB=$(HANDOFF_WORK)/faults/engine_ss.lib $(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/faults/readback_engine_ss.log scripts/readback_engine_views.tcl > /dev/null 2>&1; \
	  cat $(HANDOFF_WORK)/faults/readback_engine_ss.rpt,^  pessimistic setup m_axis_tdata\[95\] )

# a copy of the slow model with 5 ps more on the hold arc of s_axis_tvalid, whose own worst hold path lies 27 ps
# below sign-off's figure for it, so that only the comparison with the own path sees the change,
# and a copy of the slow own paths with 5 ps more on s_axis_tdata[65], where sign-off times the port's own path
HANDOFF_HOLD_FAULTS := $(HANDOFF_WORK)/faults/hold
.PHONY: handoff-views-hold-fault
handoff-views-hold-fault: $(HANDOFF)/engine/engine.lef $(HANDOFF)/engine/engine_ss.lib $(HANDOFF_WORK)/readback/own_paths_ss.tsv \
  scripts/readback_engine_views.tcl scripts/readback_constraints.tcl
	@rm -rf $(HANDOFF_HOLD_FAULTS) && mkdir -p $(HANDOFF_HOLD_FAULTS)/model $(HANDOFF_HOLD_FAULTS)/own $(CHECKS)
	perl -pe '$$pin = /"s_axis_tvalid"/ if /^\s*pin\(/; $$hold = /hold_rising/ if /timing_type/; $$values ||= $$pin && $$hold && /^\s*values\(/; s/(-?\d+(?:\.\d+)?)/$$1 + 5/ge if $$values; $$values = 0 if /\);/' \
	  $(HANDOFF)/engine/engine_ss.lib > $(HANDOFF_HOLD_FAULTS)/model/engine_ss.lib
	@! cmp -s $(HANDOFF)/engine/engine_ss.lib $(HANDOFF_HOLD_FAULTS)/model/engine_ss.lib
	awk -F '\t' -v OFS='\t' '$$2 == "s_axis_tdata[65]" { $$4 = sprintf("%.1f", $$4 + 5) } { print }' \
	  $(HANDOFF_WORK)/readback/own_paths_ss.tsv > $(HANDOFF_HOLD_FAULTS)/own/own_paths_ss.tsv
	@! cmp -s $(HANDOFF_WORK)/readback/own_paths_ss.tsv $(HANDOFF_HOLD_FAULTS)/own/own_paths_ss.tsv
	@$(call expect_fail,$(call readback_views_env,ss) WORK_DIR=$(HANDOFF_HOLD_FAULTS)/model REPORT=$(HANDOFF_HOLD_FAULTS)/model/readback_engine_ss.rpt \
	  VIEW_LIB=$(HANDOFF_HOLD_FAULTS)/model/engine_ss.lib $(PNR) $(PNR_FLAGS) -log $(HANDOFF_HOLD_FAULTS)/model/readback_engine_ss.log scripts/readback_engine_views.tcl > /dev/null 2>&1; \
	  cat $(HANDOFF_HOLD_FAULTS)/model/readback_engine_ss.rpt,^  pessimistic hold s_axis_tvalid )
	@$(call expect_fail,$(call readback_views_env,ss) OWN_PATHS=$(HANDOFF_HOLD_FAULTS)/own/own_paths_ss.tsv WORK_DIR=$(HANDOFF_HOLD_FAULTS)/own \
	  REPORT=$(HANDOFF_HOLD_FAULTS)/own/readback_engine_ss.rpt VIEW_LIB=$(HANDOFF)/engine/engine_ss.lib \
	  $(PNR) $(PNR_FLAGS) -log $(HANDOFF_HOLD_FAULTS)/own/readback_engine_ss.log scripts/readback_engine_views.tcl > /dev/null 2>&1; \
	  cat $(HANDOFF_HOLD_FAULTS)/own/readback_engine_ss.rpt,^  own path above sign-off s_axis_tdata\[65\] )

# port-by-port table of the stream inputs' read-back, beside the read-back of an earlier build
READBACK_TABLE := runs/stream_input_readback.csv
READBACK_AFTER_LABEL ?= read-back of this build (make handoff on $(HANDOFF_COMMIT))
.PHONY: readback-table
readback-table: $(HANDOFF)/engine/readback_views.txt scripts/readback_table.py
	@test -n "$(READBACK_BEFORE)" -a -n "$(READBACK_BEFORE_LABEL)" || { echo "set READBACK_BEFORE to the earlier read-back folder and READBACK_BEFORE_LABEL"; false; }
	$(PYTHON) scripts/readback_table.py --before $(READBACK_BEFORE) --after $(HANDOFF_WORK)/readback \
	  --before-label "$(READBACK_BEFORE_LABEL)" --after-label "$(READBACK_AFTER_LABEL)" --out $(READBACK_TABLE)

# stand-alone constraints
# the port budgets are written out with this corner's reference registers, so each level, mode and corner has a file
# the open timer writes them, because the router wrote the clock crossings as lists of pins and lost a port's clock
# sign-off times each level with its own copies of some kit libraries (the clock gates of the sequential libraries
# carry no condition on their falling arc there), so the writer and the readback take those copies where the run
# holds one, and every register then has the clock arrivals by which sign-off chose its reference registers
# HANDOFF_RUN_SUFFIX names the sign-off runs of a speed grade, whose constraints FUNC_SUFFIX names
HANDOFF_RUN_SUFFIX ?=
signoff_libs = $(foreach lib,$(LIBS_$(2)),$(or $(wildcard $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/liberty$(lib)),$(lib)))
tile_sdc_env = LEVEL=tile NETLIST=$(SIGNOFF_TILE)/layout/final.v MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(SRAM_LIBS)"
engine_sdc_env = LEVEL=engine NETLIST=$(SIGNOFF_ENGINE)/layout/final.v MACRO_LEFS="$(HANDOFF_TILE_VIEWS)/tile.lef $(HANDOFF_PLL_VIEWS)/pll.lef" \
  MACRO_LIBS="$(HANDOFF_TILE_VIEWS)/tile_$(2).lib $(HANDOFF_PLL_VIEWS)/pll_$(2).lib"
sdc_level = $(word 1,$(subst _, ,$(notdir $(basename $@))))
sdc_mode = $(word 2,$(subst _, ,$(notdir $(basename $@))))
sdc_corner = $(word 3,$(subst _, ,$(notdir $(basename $@))))
HANDOFF_SDC := $(foreach level,tile engine,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

$(HANDOFF_SDC): scripts/write_handoff_sdc.tcl
	$(call require,$(call func_sdc,$(HANDOFF_CONSTRAINTS)/$(sdc_level),$(sdc_mode)) $(SIGNOFF_RUNS)/$(sdc_level)/layout/final.v $(SIGNOFF_RUNS)/$(sdc_level)/parasitics/$(call upper_case,$(sdc_corner)).spef \
	  $(SIGNOFF_RUNS)/$(sdc_level)$(HANDOFF_RUN_SUFFIX)/timing/$(sdc_mode)/$(call upper_case,$(sdc_corner))/sta.tsv)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(call $(sdc_level)_sdc_env,,$(sdc_corner)) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBS="$(call signoff_libs,$(sdc_level),$(call upper_case,$(sdc_corner)))" \
	  SPEF=$(SIGNOFF_RUNS)/$(sdc_level)/parasitics/$(call upper_case,$(sdc_corner)).spef SDC=$(call func_sdc,$(HANDOFF_CONSTRAINTS)/$(sdc_level),$(sdc_mode)) OUT=$@ \
	  SIGNOFF_FACTS=$(SIGNOFF_RUNS)/$(sdc_level)$(HANDOFF_RUN_SUFFIX)/timing/$(sdc_mode)/$(call upper_case,$(sdc_corner))/sta.tsv \
	  openroad -exit -no_init -no_splash -threads 1 -log $(HANDOFF_WORK)/sdc_$(notdir $(basename $@)).log scripts/write_handoff_sdc.tcl > /dev/null 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$(notdir $(basename $@)).log; rm -f $@; false; }
	@echo "$@: written"

# constraints read back
# on the hand-off's own netlist, parasitics and constraints, with the kit's libraries and the macros' views,
# in the open timer that sign-off runs
readback_env = LEVEL=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(call lower_case,$(3)).sdc \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(if $(filter tile,$(1)),$(SRAM_LEFS),$(HANDOFF)/tile/tile.lef $(HANDOFF)/pll/pll.lef)" \
  MACRO_LIBS="$(if $(filter tile,$(1)),$(SRAM_LIBS),$(HANDOFF)/tile/tile_$(call lower_case,$(3)).lib $(HANDOFF)/pll/pll_$(call lower_case,$(3)).lib)" \
  LIBS="$(call signoff_libs,$(1),$(3))" MODE=$(2) CORNER=$(3) SIGNOFF_REPORT=$(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/report.json \
  SIGNOFF_TIMING=$(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/timing/$(2)/$(3) \
  TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)
HANDOFF_READBACK := $(foreach level,tile engine,$(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF_WORK)/readback_sdc_$(level)_$(mode)_$(corner).figures)))

$(HANDOFF_WORK)/readback_sdc_%.figures: scripts/readback_sdc.tcl $(HANDOFF_SDC) handoff-copies
	@rm -f $@
	@$(call readback_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))) FIGURES=$@ \
	  openroad -exit -no_init -no_splash -threads 1 -log $(@:.figures=.log) scripts/readback_sdc.tcl > /dev/null 2>&1 || { tail -5 $(@:.figures=.log); false; }

$(HANDOFF)/readback_sdc.txt: $(HANDOFF_READBACK)
	@{ echo "tolerance $(HANDOFF_TOLERANCE_PS) ps, figures in ps: sign-off summary, sign-off report, hand-off readback, difference"; \
	  printf '%-6s %-5s %-6s %-5s %10s %10s %10s %6s\n' level mode corner check summary report readback diff; \
	  grep -hv '^verdict' $^; \
	  if grep -q 'verdict FAIL' $^; then echo "HANDOFF SDC FAIL"; else echo "HANDOFF SDC PASS"; fi; } > $@
	@cat $@
	@! grep -q 'HANDOFF SDC FAIL' $@

# a copy of the slow functional constraints with 30 ps more input budget on s_axis_tdata[22]
.PHONY: handoff-sdc-fault
handoff-sdc-fault: $(HANDOFF)/engine/engine_func_ss.sdc scripts/readback_sdc.tcl handoff-copies
	@mkdir -p $(HANDOFF_WORK)/faults $(CHECKS)
	sed -e 's/^set_input_delay 450\.000000 \(.* -max .*\[get_ports {s_axis_tdata\[22\]}\]\)$$/set_input_delay 480.000000 \1/' \
	  $(HANDOFF)/engine/engine_func_ss.sdc > $(HANDOFF_WORK)/faults/engine_func_ss.sdc
	@! cmp -s $(HANDOFF)/engine/engine_func_ss.sdc $(HANDOFF_WORK)/faults/engine_func_ss.sdc
	@$(call expect_fail,$(call readback_env,engine,func,SS) SDC=$(HANDOFF_WORK)/faults/engine_func_ss.sdc FIGURES=$(HANDOFF_WORK)/faults/readback_sdc_engine_func_SS.figures \
	  openroad -exit -no_init -no_splash -threads 1 -log $(HANDOFF_WORK)/faults/readback_sdc_engine_func_SS.log scripts/readback_sdc.tcl > /dev/null 2>&1; \
	  cat $(HANDOFF_WORK)/faults/readback_sdc_engine_func_SS.figures,^verdict FAIL)

# copies of the sign-off run's views
.PHONY: handoff-copies
handoff-copies:
	$(call require,$(HANDOFF_TILE_DIR)/final.gds $(HANDOFF_TILE_VIEWS)/tile.lef $(foreach corner,ss tt ff,$(HANDOFF_TILE_VIEWS)/tile_$(corner).lib) \
	  $(SIGNOFF_TILE)/layout/final.v $(SIGNOFF_ENGINE)/layout/final.v $(HANDOFF_ENGINE_DIR)/final.gds \
	  $(foreach corner,SS TT FF,$(SIGNOFF_TILE)/parasitics/$(corner).spef $(SIGNOFF_ENGINE)/parasitics/$(corner).spef) \
	  $(HANDOFF_PLL_VIEWS)/pll.lef $(foreach corner,ss tt ff,$(HANDOFF_PLL_VIEWS)/pll_$(corner).lib))
	@mkdir -p $(HANDOFF)/tile $(HANDOFF)/engine $(HANDOFF)/pll
	cp -u $(HANDOFF_TILE_DIR)/final.gds $(HANDOFF)/tile/tile.gds
	cp -u $(HANDOFF_TILE_VIEWS)/tile.lef $(HANDOFF_TILE_VIEWS)/tile_ss.lib $(HANDOFF_TILE_VIEWS)/tile_tt.lib $(HANDOFF_TILE_VIEWS)/tile_ff.lib $(HANDOFF)/tile/
	cp -u $(SIGNOFF_TILE)/layout/final.v $(HANDOFF)/tile/tile.v
	for corner in SS TT FF; do cp -u $(SIGNOFF_TILE)/parasitics/$$corner.spef $(HANDOFF)/tile/tile_$$corner.spef; done
	cp -u $(HANDOFF_ENGINE_DIR)/final.gds $(HANDOFF)/engine/engine.gds
	cp -u $(SIGNOFF_ENGINE)/layout/final.v $(HANDOFF)/engine/engine.v
	for corner in SS TT FF; do cp -u $(SIGNOFF_ENGINE)/parasitics/$$corner.spef $(HANDOFF)/engine/engine_$$corner.spef; done
	cp -u $(HANDOFF_PLL_VIEWS)/pll.lef $(HANDOFF_PLL_VIEWS)/pll_ss.lib $(HANDOFF_PLL_VIEWS)/pll_tt.lib $(HANDOFF_PLL_VIEWS)/pll_ff.lib $(HANDOFF)/pll/

# flat timing
# the flat sessions of the checks, and a session of its own for each for the paths by level and the insertion
# the sessions take the flat check's constraints too, so that the tiles' synchronizers keep their own bounds
HANDOFF_FLAT := $(FLAT_SESSIONS:%=$(HANDOFF_WORK)/flat/%.figures)

$(HANDOFF_FLAT): $(HANDOFF_WORK)/flat/%.figures: $(FLAT)/%.figures scripts/flat_report.tcl
	@mkdir -p $(@D) && rm -f $@
	@MODE=$(flat_mode) CORNER=$(flat_corner) LIBS="$(LIBS_$(flat_corner))" MACRO_LIBS="$(SRAM_LIBS) $(HANDOFF_PLL_VIEWS)/pll_$(call lower,$(flat_corner)).lib" \
	  TILE_NETLIST=$(CHECK_TILE_NETLIST) ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
	  TILE_SPEF=$(CHECK_PARASITICS_TILE)/$(flat_corner).spef ENGINE_SPEF=$(CHECK_PARASITICS_ENGINE)/$(flat_corner).spef \
	  SDC="$(call func_sdc,$(HANDOFF_CONSTRAINTS)/engine,$(flat_mode)) $(call func_sdc,$(HANDOFF_CONSTRAINTS)/flat,$(flat_mode))" REPORT=$(basename $@) \
	  $(PNR) $(PNR_FLAGS) -log $(basename $@).log scripts/flat_report.tcl > /dev/null 2>&1 || { tail -5 $(basename $@).log; false; }

flat_report = $(PYTHON) scripts/flat_report.py --checks $(FLAT) --boundary $(1) --commit "$(HANDOFF_COMMIT)" --out $(2)

$(HANDOFF)/flat_timing/report.txt: $(HANDOFF_FLAT) $(FLAT_FIGURES) scripts/flat_report.py
	@mkdir -p $(@D)
	cp $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).rpt $(HANDOFF_WORK)/flat/$(session).paths.rpt $(HANDOFF_WORK)/flat/$(session).insertion.rpt) $(@D)/
	$(call flat_report,$(HANDOFF_WORK)/flat,$@)

# copies of the session figures: shift at FF cut off inside the line after its first half, func at FF left out,
# and spine to tile 2 setup taken out of func at SS
HANDOFF_FLAT_FAULTS := $(HANDOFF_WORK)/faults/flat
.PHONY: handoff-flat-fault
handoff-flat-fault: $(HANDOFF_FLAT) $(FLAT_FIGURES) scripts/flat_report.py
	@rm -rf $(HANDOFF_FLAT_FAULTS) && mkdir -p $(HANDOFF_FLAT_FAULTS)/truncated $(HANDOFF_FLAT_FAULTS)/missing $(HANDOFF_FLAT_FAULTS)/class \
	  $(HANDOFF_FLAT_FAULTS)/unclassified $(HANDOFF_FLAT_FAULTS)/worst $(CHECKS)
	cp $(HANDOFF_FLAT) $(HANDOFF_FLAT_FAULTS)/truncated/
	awk -v half=$$(( $$(wc -l < $(HANDOFF_WORK)/flat/shift_ff.figures) / 2 )) 'NR <= half { print } NR == half + 1 { printf "%s", substr($$0, 1, 12) }' \
	  $(HANDOFF_WORK)/flat/shift_ff.figures > $(HANDOFF_FLAT_FAULTS)/truncated/shift_ff.figures
	cp $(filter-out %/func_ff.figures,$(HANDOFF_FLAT)) $(HANDOFF_FLAT_FAULTS)/missing/
	cp $(HANDOFF_FLAT) $(HANDOFF_FLAT_FAULTS)/class/
	sed -i -e '/^data_spine_to_tile2_setup_/d' $(HANDOFF_FLAT_FAULTS)/class/func_ss.figures
	@! cmp -s $(HANDOFF_WORK)/flat/func_ss.figures $(HANDOFF_FLAT_FAULTS)/class/func_ss.figures
	cp $(HANDOFF_FLAT) $(HANDOFF_FLAT_FAULTS)/unclassified/
	sed -i -e 's/^unclassified_hold 0$$/unclassified_hold 1/' $(HANDOFF_FLAT_FAULTS)/unclassified/func_ff.figures
	@! cmp -s $(HANDOFF_WORK)/flat/func_ff.figures $(HANDOFF_FLAT_FAULTS)/unclassified/func_ff.figures
	cp $(HANDOFF_FLAT) $(HANDOFF_FLAT_FAULTS)/worst/
	sed -i -e 's/^worst_setup_ps .*/worst_setup_ps -5.0/' $(HANDOFF_FLAT_FAULTS)/worst/func_ss.figures
	@! cmp -s $(HANDOFF_WORK)/flat/func_ss.figures $(HANDOFF_FLAT_FAULTS)/worst/func_ss.figures
	@$(call expect_fail,$(call flat_report,$(HANDOFF_FLAT_FAULTS)/truncated,$(HANDOFF_FLAT_FAULTS)/truncated/report.txt),^FLAT REPORT FAIL)
	@$(call expect_fail,$(call flat_report,$(HANDOFF_FLAT_FAULTS)/missing,$(HANDOFF_FLAT_FAULTS)/missing/report.txt),^FLAT REPORT FAIL)
	@$(call expect_fail,$(call flat_report,$(HANDOFF_FLAT_FAULTS)/class,$(HANDOFF_FLAT_FAULTS)/class/report.txt),^FLAT REPORT FAIL)
	@$(call expect_fail,$(call flat_report,$(HANDOFF_FLAT_FAULTS)/unclassified,$(HANDOFF_FLAT_FAULTS)/unclassified/report.txt),^FLAT REPORT FAIL)
	@$(call expect_fail,$(call flat_report,$(HANDOFF_FLAT_FAULTS)/worst,$(HANDOFF_FLAT_FAULTS)/worst/report.txt),^FLAT REPORT FAIL)

# hand-off
.PHONY: handoff handoff-views handoff-speed
handoff: handoff-views handoff-speed

# the speed grade's constraints, their read-back against its sign-off runs, and its flat report, in a folder of their own
HANDOFF_SPEED := $(HANDOFF)/speed_$(SPEED_GRADE)
handoff-speed:
	$(MAKE) --no-print-directory HANDOFF=$(HANDOFF_SPEED) HANDOFF_RUN_SUFFIX=_$(SPEED_GRADE) FUNC_SUFFIX=_$(SPEED_GRADE) \
	  CHECKS=$(BUILD)/checks_$(SPEED_GRADE) handoff-copies $(HANDOFF_SPEED)/readback_sdc.txt $(HANDOFF_SPEED)/flat_timing/report.txt
	cd $(HANDOFF_SPEED) && find . -type f -not -path './work/*' | sort > contents.txt

handoff-views: handoff-copies $(HANDOFF_SDC) $(HANDOFF)/readback_sdc.txt $(HANDOFF)/engine/readback_views.txt $(HANDOFF)/flat_timing/report.txt
	$(file >$(HANDOFF)/README.rst,$(HANDOFF_README))
	cd $(HANDOFF) && find . -type f -not -path './work/*' | sort > contents.txt

define HANDOFF_README
Engine hand-off
===============

The engine is a four-tile structured-sparse INT8 matrix engine on ASAP7 at 1.0 GHz, with a 1.2 GHz speed grade
on the same layout. This folder
holds what the chip needs to place, route and time it, and the evidence that these views agree with
the engine's and the tile's sign-off runs. contents.txt lists every file.

Engine
------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - engine/engine.gds
     - layout, with the tiles' layouts and the kit's cells as instances and the PLL as a black box
   * - engine/engine.lef
     - abstract: outline, signal pins on their edges, M1 to M7 blocked, VDD and VSS on the M8 and M9 straps
   * - engine/engine_ss.lib, engine_tt.lib, engine_ff.lib
     - timing models, one corner each, written without input drivers
   * - engine/engine.v
     - final netlist, with the tiles and the PLL as instances
   * - engine/engine_SS.spef, engine_TT.spef, engine_FF.spef
     - parasitics of the sign-off run
   * - engine/engine_MODE_CORNER.sdc
     - constraints of the func and shift modes at ss, tt and ff, which read without any other file
   * - engine/readback_views.txt
     - the models read back and compared port by port with the sign-off run

In the models the core clock enters at clk_ref and the locked PLL counts as zero delay, because a
model has no inner clock source. The AXI4-Stream ports are timed against that clock, and axis_clk
leaves clk_ref after the arc that the models give.

readback_views.txt compares each port's slack in the models with the engine's own timing, and a
model may be at most $(HANDOFF_TOLERANCE_PS) ps optimistic and $(HANDOFF_TOLERANCE_PS) ps pessimistic at every compared port. Setup at the
inputs and both checks at the outputs are compared with the sign-off run, at the ports for which it
kept a path, and the report says how many those were. Sign-off keeps only each endpoint's worst path,
so hold at the stream and ring inputs is compared with each port's own worst hold path instead,
timed on the routed engine with the sign-off run's parasitics and the read-back's constraints. Each stream input drives
one buffer placed in the row under its pin, so the chip's driver sees a short wire and one cell's
pin, as in the model.

Tile and PLL
------------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - tile/tile.gds, tile.lef, tile_ss.lib, tile_tt.lib, tile_ff.lib
     - the tile's layout, abstract and timing models, as the engine was built with them
   * - tile/tile.v, tile_SS.spef, tile_TT.spef, tile_FF.spef
     - the tile's final netlist and parasitics of its sign-off run
   * - tile/tile_MODE_CORNER.sdc
     - the tile's constraints, in the same form as the engine's
   * - pll/pll.lef, pll_ss.lib, pll_tt.lib, pll_ff.lib
     - the PLL views that the engine was timed with

Constraints
-----------

Each constraints file was written from a timing session on the final netlist and the sign-off run's
parasitics of its corner. The port budgets count from the register nearest the mean clock arrival,
so each file names that corner's register as the reference pin. The tile's sign-off run times the
clock gates with its own copy of the sequential libraries, and the files are written and read back
with that copy, so that the reference pins are the ones sign-off chose. readback_sdc.txt gives setup and
hold slack read back on this folder's netlists, parasitics and constraints, beside the sign-off
figures, and passes within $(HANDOFF_TOLERANCE_PS) ps.

Flat timing
-----------

flat_timing/report.txt summarizes both levels timed flat, both modes at SS and FF: slack, the worst
setup and hold path of every class of path, and the clock insertion from the PLL output to every
flop and SRAM. A path is classed by the level of the register or port that launches it (input port,
spine or tile N) and of the one that captures it (output port, spine, tile N, or for a tile's own
paths the same tile or another tile), never by the pins it passes. A cell below u_tile<N> is in tile
N, and every other cell is in the spine. Reset paths, which end in a recovery or removal check or on
an asynchronous set or reset pin, have classes of their own. A class without any path reads "no
path". The session reports beside it hold the paths, each class under a path group of its own
name, and the sinks.

Speed grade
-----------

speed_1200mhz/ holds the same constraints, read-back and flat report for the 1.2 GHz grade (clk_core
at 833 ps in the functional mode), written from the grade's sign-off runs on the same layouts, with
the netlists and parasitics copied beside them. The layouts, abstracts and timing models are the ones
above, since the grade changes no layout.
endef
