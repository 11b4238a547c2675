HANDOFF := $(BUILD)/handoff

# views for chip integration, from the routed levels and their sign-off runs
# the parasitics and final netlists are the ones sign-off extracted and judged
.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/tile $(HANDOFF)/engine $(HANDOFF)/pll
	cp $(BUILD)/tile/final.gds $(BUILD)/tile/views/tile.lef $(BUILD)/tile/views/tile_ss.lib \
	  $(BUILD)/tile/views/tile_tt.lib $(BUILD)/tile/views/tile_ff.lib $(HANDOFF)/tile/
	cp $(SIGNOFF_TILE)/layout/final.v $(HANDOFF)/tile/tile.v
	for corner in SS TT FF; do cp $(SIGNOFF_TILE)/parasitics/$$corner.spef $(HANDOFF)/tile/tile_$$corner.spef; done
	cp constraints/tile_func.sdc constraints/tile_shift.sdc $(HANDOFF)/tile/
	cp $(BUILD)/engine/final.gds $(HANDOFF)/engine/engine.gds
	cp $(SIGNOFF_ENGINE)/layout/final.v $(HANDOFF)/engine/engine.v
	for corner in SS TT FF; do cp $(SIGNOFF_ENGINE)/parasitics/$$corner.spef $(HANDOFF)/engine/engine_$$corner.spef; done
	cp constraints/engine_func.sdc constraints/engine_shift.sdc $(HANDOFF)/engine/
	cp views/pll/pll.lef views/pll/pll_ss.lib views/pll/pll_tt.lib views/pll/pll_ff.lib $(HANDOFF)/pll/
	cp -r $(CHECKS)/flat_timing $(HANDOFF)/flat_timing
	cd $(HANDOFF) && find . -type f | sort > contents.txt
