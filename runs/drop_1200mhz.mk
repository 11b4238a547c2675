# static drop and power of release 1.4's changed layouts at 1.2 GHz, and the tile's grid at other strap pitches
# make -f Makefile -f runs/drop_1200mhz.mk drop-1200mhz DROP_BUILD=<release build> DROP_OUT=<output folder>
DROP_BUILD ?= $(BUILD)
DROP_OUT ?= $(BUILD)/drop_1200mhz
DROP_JOBS ?= 3
DROP_INPUTS := $(DROP_OUT)/inputs
DROP_TILE := $(DROP_OUT)/tile
DROP_ENGINE := $(DROP_OUT)/engine
drop_vars = -D build=$(DROP_BUILD) -D inputs=$(DROP_INPUTS)

.PHONY: drop-1200mhz drop-1200mhz-tile drop-1200mhz-engine drop-1200mhz-pll

drop-1200mhz: drop-1200mhz-pll

# constraints at 833 ps
# only clk_core's period changes; bounds written in core time stay at 1000 ps, which power and drop do not read
$(DROP_INPUTS)/%_func.sdc: constraints/%_func.sdc
	@mkdir -p $(@D)
	sed -e 's/^\(create_clock -name clk_core -period \)1000 /\1833 /' $< > $@
	@grep -q '^create_clock -name clk_core -period 833 ' $@ || { rm $@; echo "no clk_core at 1000 ps in $<"; false; }

# design descriptions
# the tile's bench runs clk at 833 ps; the engine's runs clk_ref at 8.33 ns, which the PLL's divider of 10 after reset turns
# into clk_core at 833 ps, because the workload never applies another divider
$(DROP_INPUTS)/%_sum_overflow.json: designs/%_sum_overflow.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); clock = design["clocks"][0]; \
	  clock["period_ns"] = clock["target_ns"] = {"clk": 0.833, "clk_ref": 8.33}[clock["port"]]; \
	  print(json.dumps(design, indent=2).replace("\"build/", "\"$(DROP_BUILD)/").replace("=build/", "=$(DROP_BUILD)/"))' $< > $@

# power and drop
# the engine draws each tile at the tile run's power, so the tile goes first
drop-1200mhz-tile: $(DROP_TILE)/report.json
drop-1200mhz-engine: $(DROP_ENGINE)/report.json

$(DROP_TILE)/report.json: $(DROP_INPUTS)/tile_func.sdc $(DROP_INPUTS)/tile_sum_overflow.json
	$(SIGNOFF) run runs/tile_drop_1200mhz.toml --only power,ir $(drop_vars) --out $(@D) -j $(DROP_JOBS)

$(DROP_INPUTS)/tile_power.toml: $(DROP_TILE)/report.json
	$(PYTHON) -c 'import json, sys; print("[power]\nmacro_mw = { tile = %.3f }" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' $< > $@ \
	  || { rm -f $@; false; }

$(DROP_ENGINE)/report.json: $(DROP_INPUTS)/engine_func.sdc $(DROP_INPUTS)/engine_sum_overflow.json $(DROP_INPUTS)/tile_power.toml
	$(SIGNOFF) run runs/engine_drop_1200mhz.toml --only power,ir $(drop_vars) --out $(@D) -j $(DROP_JOBS)

# PLL supply pins
# the project's own check on the engine run, with the PLL at the speed grade's 3.6 mW
drop-1200mhz-pll: $(DROP_ENGINE)/report.json
	$(MAKE) --no-print-directory check-pll-ir CHECKS=$(DROP_OUT)/checks THREADS=$(DROP_JOBS) \
	  PLL_CONFIG=runs/engine_drop_1200mhz.toml PLL_LIMITS=signoff/engine_1200mhz.limits.toml \
	  CHECK_ENGINE_DEF=$(DROP_BUILD)/sum_overflow/engine/final.def CHECK_TILE_LEF=$(DROP_BUILD)/sum_overflow/tile/views/tile.lef \
	  CHECK_POWER_ENGINE=$(DROP_ENGINE)/power/instances.tsv CHECK_TILE_REPORT=$(DROP_TILE)/report.json \
	  CHECK_IR_ENGINE=$(DROP_ENGINE)/ir CHECK_IR_TILE=$(DROP_TILE)/ir

# tile grid what-if
# grid_M5PITCH_M6PITCH[_M5OFFSET][_ends]: the release's placed and routed tile with its grid laid again at those pitches, the M5
# offset (0.3 um when not given) and with rail ends fed when asked, signal wires untouched; the GDS is the release's, which power
# and drop do not read
drop_words = $(subst _, ,$*)
drop_offset = $(or $(filter-out ends,$(wordlist 3,4,$(drop_words))),0.3)
drop_feed = $(if $(filter ends,$(drop_words)),$(PNR_RAIL_END_FEED))
.PRECIOUS: $(DROP_OUT)/grid_%/pdn.tcl

$(DROP_OUT)/grid_%/pdn.tcl: flow/tile/pdn.tcl
	@mkdir -p $(@D)
	sed -e 's/^\(add_pdn_stripe -grid core -layer M5 .*-pitch \)4.32 \(.*-offset \)0.3$$/\1$(word 1,$(drop_words)) \2$(drop_offset)/' \
	  -e 's/^\(add_pdn_stripe -grid core -layer M6 .*-pitch \)5.4 /\1$(word 2,$(drop_words)) /' \
	  -e 's/^pdngen$$/pdngen $(drop_feed)/' $< > $@
	@grep -q -- '-layer M5 .*-pitch $(word 1,$(drop_words)) .*-offset $(drop_offset)$$' $@ \
	  && grep -q -- '-layer M6 .*-pitch $(word 2,$(drop_words)) ' $@ || { rm $@; echo "no M5 or M6 strap line in $<"; false; }

$(DROP_OUT)/grid_%/final.def: $(DROP_OUT)/grid_%/pdn.tcl scripts/tile_grid_rebuild.tcl
	$(check_lefs) MACRO_LEFS="$(SRAM_LEFS)" DEF=$(DROP_BUILD)/sum_overflow/tile/final.def PDN=$< OUT_DEF=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(@D)/grid.log scripts/tile_grid_rebuild.tcl > /dev/null 2>&1 \
	  || { grep -h 'FAIL\|ERROR' $(@D)/grid.log || echo "grid of $* stopped, see $(@D)/grid.log"; rm -f $@; false; }
	@grep '^TILE GRID' $(@D)/grid.log
	ln -sf $(abspath $(DROP_BUILD))/sum_overflow/tile/final.gds $(@D)/final.gds

drop-1200mhz-grid-%: $(DROP_OUT)/grid_%/final.def $(DROP_INPUTS)/tile_func.sdc $(DROP_INPUTS)/tile_sum_overflow.json
	$(SIGNOFF) run runs/tile_drop_1200mhz.toml --only power,ir $(drop_vars) -D layout=$(DROP_OUT)/grid_$* \
	  --out $(DROP_OUT)/grid_$*/signoff -j $(DROP_JOBS)

$(DROP_OUT)/grid_%/route.log: $(DROP_OUT)/grid_%/final.def scripts/tile_grid_route.tcl
	$(check_lefs) MACRO_LEFS="$(SRAM_LEFS)" DEF=$< REPORT=$(@D)/congestion.rpt \
	  $(PNR) $(PNR_FLAGS) -log $@ scripts/tile_grid_route.tcl > /dev/null 2>&1 || { tail -5 $@; false; }
	@grep -A9 'GRT-0053' $@ | tail -7
	@grep -A10 'GRT-0096' $@ | tail -8
