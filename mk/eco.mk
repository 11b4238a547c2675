# metal-only change sum_overflow
# the frozen sources stay as released, and the change's patches are applied to a copy of them
SUM_OVERFLOW := eco/sum_overflow
SUM_OVERFLOW_WORK := $(BUILD)/sum_overflow
SUM_OVERFLOW_SRC := $(SUM_OVERFLOW_WORK)/src
SUM_OVERFLOW_TILE := $(SUM_OVERFLOW_WORK)/tile
SUM_OVERFLOW_TILE_VIEWS := $(SUM_OVERFLOW_TILE)/views
SUM_OVERFLOW_ENGINE := $(SUM_OVERFLOW_WORK)/engine
SUM_OVERFLOW_PATCHES := $(wildcard $(addprefix $(SUM_OVERFLOW)/,rtl.patch model.patch bench.patch))
SUM_OVERFLOW_COPIED := rtl tb model tests
SUM_OVERFLOW_INPUTS := $(shell find $(SUM_OVERFLOW_COPIED) -type f -not -name '*.pyc' | sort)

.PHONY: sum-overflow-src
sum-overflow-src: $(SUM_OVERFLOW_SRC)/applied

$(SUM_OVERFLOW_WORK)/src.sum: $(SUM_OVERFLOW_INPUTS) $(SUM_OVERFLOW_PATCHES) FORCE
	$(write_stamp)

$(SUM_OVERFLOW_SRC)/applied: $(SUM_OVERFLOW_WORK)/src.sum
	@rm -rf $(SUM_OVERFLOW_SRC) && mkdir -p $(SUM_OVERFLOW_SRC)
	@cp -r $(SUM_OVERFLOW_COPIED) $(SUM_OVERFLOW_SRC)/
	@for patch in $(SUM_OVERFLOW_PATCHES); do \
	  patch -d $(SUM_OVERFLOW_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "$(SUM_OVERFLOW_PATCHES)" > $@

# synthesis of the changed rtl, which sign-off proves the patched layouts against
SUM_OVERFLOW_TILE_SOURCES = $(addprefix $(SUM_OVERFLOW_SRC)/,$(TILE_SOURCES))
SUM_OVERFLOW_ENGINE_SOURCES = $(addprefix $(SUM_OVERFLOW_SRC)/,$(ENGINE_SOURCES))

$(SUM_OVERFLOW_WORK)/tile_synth/synth.v: $(SUM_OVERFLOW_SRC)/applied $(TILE_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	@$(call run_synthesis,tile,$(SUM_OVERFLOW_TILE_SOURCES),$(TILE_SDC),$(@D),$(SRAM_LIBS),)
	@cat $(@D)/synth_counts.txt

# the engine's spine takes no patch, and its synthesis from the changed sources times the tile by its new views
$(SUM_OVERFLOW_WORK)/engine_synth/synth.v: $(SUM_OVERFLOW_SRC)/applied $(ENGINE_SDC) $(SYNTH_SCRIPT) $(SUM_OVERFLOW_TILE_VIEWS)/views.done
	@mkdir -p $(@D)
	@$(call run_synthesis,engine,$(SUM_OVERFLOW_ENGINE_SOURCES),$(ENGINE_SDC),$(@D),$(SUM_OVERFLOW_TILE_VIEWS)/tile_ss.lib $(ENGINE_PLL_VIEWS)/pll_ss.lib,tile pll)

# tile
# the gate patch goes onto the spares of the rebuilt base
SUM_OVERFLOW_PATHS := $(foreach slice,0 1 2 3,carry_to_wrapped_$(slice) - u_writeback.eco_carry_matches_$(slice)/Y u_writeback.wrapped_q*/D) \
  wrapped_to_sticky u_writeback.wrapped_q*/CLK - u_ring.sum_overflow_q*/D

.PHONY: sum-overflow sum-overflow-tile sum-overflow-engine sum-overflow-synth
sum-overflow-synth: $(SUM_OVERFLOW_WORK)/tile_synth/synth.v $(SUM_OVERFLOW_WORK)/engine_synth/synth.v

sum-overflow: sum-overflow-tile sum-overflow-engine

sum-overflow-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/views.done
	@$(MAKE) --no-print-directory tile-metal-eco ECO_BASE=$(TILE_DIR) ECO_DIR=$(SUM_OVERFLOW_TILE) \
	  ECO_PATCH=$(SUM_OVERFLOW)/gates.toml ECO_PATHS='$(SUM_OVERFLOW_PATHS)'
	@$(MAKE) --no-print-directory $(SUM_OVERFLOW_TILE_VIEWS)/views.done

# views of the changed tile, whose abstract must equal the base's
$(SUM_OVERFLOW_TILE_VIEWS)/views.done: $(SUM_OVERFLOW_TILE)/final.odb $(TILE_SDC) $(TILE_FLOW) flow/tile/views.tcl $(TILE_DIR)/views.done
	@mkdir -p $(@D) $(SUM_OVERFLOW_TILE)/logs
	@$(call tile_view,SS,$(SUM_OVERFLOW_TILE)/final.odb) VIEW_DIR=$(@D) PLACED=1 WRITE_LEF=1 $(call run_pnr,flow/tile/views.tcl,$(SUM_OVERFLOW_TILE)/logs/views_ss.log)
	@$(call tile_view,TT,$(SUM_OVERFLOW_TILE)/final.odb) VIEW_DIR=$(@D) PLACED=1 $(call run_pnr,flow/tile/views.tcl,$(SUM_OVERFLOW_TILE)/logs/views_tt.log)
	@$(call tile_view,FF,$(SUM_OVERFLOW_TILE)/final.odb) VIEW_DIR=$(@D) PLACED=1 $(call run_pnr,flow/tile/views.tcl,$(SUM_OVERFLOW_TILE)/logs/views_ff.log)
	@cmp $(TILE_VIEWS)/tile.lef $(@D)/tile.lef && echo "abstract of the changed tile equals the base's" || \
	  { echo "abstract of the changed tile differs from the base's"; false; }
	@touch $@

# engine
# the routed base is taken over with the changed tile's views and layout

sum-overflow-engine: $(SUM_OVERFLOW_ENGINE)/final.gds

$(SUM_OVERFLOW_ENGINE)/final.odb: $(ENGINE)/final.odb $(SUM_OVERFLOW_TILE_VIEWS)/views.done flow/engine/metal_eco.tcl $(ENGINE_FLOW)
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS= LIBS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
	  MACRO_LIBS="$(SUM_OVERFLOW_TILE_VIEWS)/tile_ss.lib $(ENGINE_PLL_VIEWS)/pll_ss.lib" \
	  MACRO_LIBS_FF="$(SUM_OVERFLOW_TILE_VIEWS)/tile_ff.lib $(ENGINE_PLL_VIEWS)/pll_ff.lib" \
	  TILE_LEF=$(SUM_OVERFLOW_TILE_VIEWS)/tile.lef PLL_LEF=$(ENGINE_PLL_VIEWS)/pll.lef SDC=$(ENGINE_SDC) SHIFT_SDC=constraints/engine_shift.sdc \
	  RC_FILE=$(RC_FILE) PNR_DONT_USE="$(PNR_DONT_USE)" STAGE_DIR=$(@D) INPUT_DB=$(ENGINE)/final.odb CLOCK_TREE_BUILT=1 \
	  EXTRACTION_RULES=$(EXTRACTION_RULES) $(call run_pnr,flow/engine/metal_eco.tcl,$(@D)/metal_eco.log)
	@cat $(@D)/metal_eco.rpt
	@cmp $(ENGINE)/final.def $(@D)/final.def && echo "engine layout equals the base's" || \
	  { echo "engine layout differs from the base's"; false; }

$(SUM_OVERFLOW_ENGINE)/final.gds: $(SUM_OVERFLOW_ENGINE)/final.odb flow/engine/stream.py $(SUM_OVERFLOW_TILE)/final.gds
	klayout -zz -rd def_file=$(SUM_OVERFLOW_ENGINE)/final.def -rd gds_out=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(SUM_OVERFLOW_TILE_VIEWS)/tile.lef $(ENGINE_PLL_VIEWS)/pll.lef" \
	  -rd "layouts=$(ENGINE_CELL_GDS) $(SUM_OVERFLOW_TILE)/final.gds" -rd black_boxes=pll \
	  -r flow/engine/stream.py > $(SUM_OVERFLOW_ENGINE)/stream.log 2>&1 || { tail -5 $(SUM_OVERFLOW_ENGINE)/stream.log; rm -f $@; false; }
	@tail -1 $(SUM_OVERFLOW_ENGINE)/stream.log

# own checks on the changed layouts
# the same scripts as the base's, pointed at the change's layouts, views and sign-off runs
# the change's sign-off runs keep the levels' folder names under a folder of their own
SUM_OVERFLOW_CHECKS := $(BUILD)/checks_sum_overflow
SUM_OVERFLOW_SIGNOFF := $(BUILD)/signoff_sum_overflow
sum_overflow_vars = SIGNOFF_RUNS=$(SUM_OVERFLOW_SIGNOFF) \
  CHECK_TILE_DEF=$(SUM_OVERFLOW_TILE)/final.def CHECK_ENGINE_DEF=$(SUM_OVERFLOW_ENGINE)/final.def \
  CHECK_TILE_LEF=$(SUM_OVERFLOW_TILE_VIEWS)/tile.lef CHECK_TILE_GDS=$(SUM_OVERFLOW_TILE)/final.gds \
  CHECK_ENGINE_GDS=$(SUM_OVERFLOW_ENGINE)/final.gds HANDOFF_TILE_DIR=$(SUM_OVERFLOW_TILE) HANDOFF_ENGINE_DIR=$(SUM_OVERFLOW_ENGINE)
sum_overflow_checks = $(MAKE) --no-print-directory CHECKS=$(SUM_OVERFLOW_CHECKS) $(sum_overflow_vars) \
  SPARES_USED=$(SUM_OVERFLOW_TILE)/spares.tsv SPARES_BASE=$(TILE_DIR)/final.def

.PHONY: checks-sum-overflow checks-faults-sum-overflow check-spares-sum-overflow-fault xcheck-sum-overflow check-change-base-layers \
  check-change-base-layers-fault
checks-sum-overflow: xcheck-sum-overflow check-change-base-layers
	$(sum_overflow_checks) -k $(LAYOUT_CHECKS)

# base layers of the changed layouts
# the router lands its vias on the rewired spare pins, whose enclosures are drawn on M1, so M1.drawing may differ and no
# other base layer
change_base_layers = { $(call base_digest,$(1),$(2)) --check $(BASE)/$(1).digest; true; } > $(3); \
  cat $(3); grep -q '^BASE DIGEST' $(3) && ! grep -v '^M1.drawing ' $(3) | grep -q ' differs$$' && \
  echo "CHANGE BASE LAYERS PASS: $(1), every base layer but M1.drawing equal to $(BASE)/$(1).digest" || \
  { echo "CHANGE BASE LAYERS FAIL: $(1), a base layer other than M1.drawing differs, or no digest was read"; false; }

check-change-base-layers:
	@mkdir -p $(SUM_OVERFLOW_CHECKS)/base
	@$(call change_base_layers,tile,$(SUM_OVERFLOW_TILE)/final.gds,$(SUM_OVERFLOW_CHECKS)/base/tile.out)
	@$(call change_base_layers,engine,$(SUM_OVERFLOW_ENGINE)/final.gds,$(SUM_OVERFLOW_CHECKS)/base/engine.out)

# a copy of the changed tile's GDS with one kit cell moved a site east must fail
check-change-base-layers-fault: CHECKS := $(SUM_OVERFLOW_CHECKS)
check-change-base-layers-fault:
	@mkdir -p $(SUM_OVERFLOW_CHECKS)/base
	@$(call base_digest,tile,$(SUM_OVERFLOW_TILE)/final.gds) --copy $(SUM_OVERFLOW_CHECKS)/base/tile_moved.gds --shift $(SITE_UM)
	@$(call expect_fail,$(call change_base_layers,tile,$(SUM_OVERFLOW_CHECKS)/base/tile_moved.gds,$(SUM_OVERFLOW_CHECKS)/base/tile_moved.out),^CHANGE BASE LAYERS FAIL)
	@rm -f $(SUM_OVERFLOW_CHECKS)/base/tile_moved.gds

# the change's table of used spares without its first row must fail
check-spares-sum-overflow-fault: CHECKS := $(SUM_OVERFLOW_CHECKS)
check-spares-sum-overflow-fault:
	@mkdir -p $(SUM_OVERFLOW_CHECKS)/faults
	sed -e 2d $(SUM_OVERFLOW_TILE)/spares.tsv > $(SUM_OVERFLOW_CHECKS)/faults/spares_short.tsv
	@$(call expect_fail,$(call spares,tile,$(SUM_OVERFLOW_TILE)/final.def,$(SRAM_LEFS) --used $(SUM_OVERFLOW_CHECKS)/faults/spares_short.tsv --base-def $(TILE_DIR)/final.def,$(SUM_OVERFLOW_CHECKS)/faults/spares_short.rpt),^  spare_[a-z0-9_]* of the base is gone, and the change names no cell for it$$)

checks-faults-sum-overflow: check-spares-sum-overflow-fault check-change-base-layers-fault
	$(sum_overflow_checks) -k $(LAYOUT_FAULTS)

# four-state reset check on the changed rtl
SUM_OVERFLOW_XCHECK := $(SIM_BUILD)/four_state_sum_overflow
xcheck-sum-overflow: $(SUM_OVERFLOW_SRC)/applied
	@mkdir -p $(SUM_OVERFLOW_XCHECK)
	@printf '%s\n' $(filter-out tests/%,$(subst rtl/,$(SUM_OVERFLOW_SRC)/rtl/,$(FOUR_STATE_FILES))) $(SUM_OVERFLOW_SRC)/tests/four_state_tb.sv > $(SUM_OVERFLOW_XCHECK)/files.f
	$(call SIMULATOR_BENCH,$(SUM_OVERFLOW_XCHECK)/files.f,four_state_tb) > $(SUM_OVERFLOW_XCHECK)/check.log 2>&1 || true
	@grep -e 'FOUR STATE' -e 'unknown in' $(SUM_OVERFLOW_XCHECK)/check.log
	@grep -q '^FOUR STATE PASS' $(SUM_OVERFLOW_XCHECK)/check.log

# hand-off
# the release is the change, so its layouts, views and sign-off runs are handed off, and the base's only on request
.PHONY: handoff handoff-base
handoff:
	$(MAKE) --no-print-directory handoff-views $(sum_overflow_vars) CHECKS=$(SUM_OVERFLOW_CHECKS)

handoff-base:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_base
