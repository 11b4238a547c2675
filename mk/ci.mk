SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-function-tile ci-function-engine ci-early-tile ci-early-engine

ci: model-test sim-edges ci-function-tile ci-function-engine ci-early-tile ci-early-engine

# function checks on the sources
ci-function-tile:
	$(SIGNOFF) run signoff/tile.toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/tile_function -j $(THREADS)

ci-function-engine:
	$(SIGNOFF) run signoff/engine.toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/engine_function -j $(THREADS)

# constraints and taps on the placed databases
ci-early-tile: tile-global-place
	$(SIGNOFF) run signoff/tile.toml --early $(BUILD)/tile/3_global_place.def --out $(SIGNOFF_OUT)/tile_early -j $(THREADS)

ci-early-engine: engine-def
	$(SIGNOFF) run signoff/engine.toml --early $(BUILD)/engine/4_place.def --out $(SIGNOFF_OUT)/engine_early -j $(THREADS)

# pictures for the documents
# the spine's cells are drawn only from about 5 pixels a micron
TILE_IMAGE_WIDTH ?= 800
ENGINE_IMAGE_WIDTH ?= 1600

# routed pictures come from the final GDS, with the engine's hand-placed clock cells and each level's spare groups marked from its layout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
LAYER_COLOURS := $(PLATFORM_DIR)/KLayout/asap7.lyp
ROUTED_IMAGE_WIDTH ?= 900

$(BUILD)/engine/engine_routed.png: $(BUILD)/engine/final.gds $(BUILD)/engine/final.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $< --def $(BUILD)/engine/final.def --spares $(BUILD)/engine/final.def --layers $(LAYER_COLOURS) --out $@ --width $(ROUTED_IMAGE_WIDTH)

$(BUILD)/tile/tile_routed.png: $(BUILD)/tile/final.gds $(BUILD)/tile/final.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $< --spares $(BUILD)/tile/final.def --layers $(LAYER_COLOURS) --out $@ --width $(ROUTED_IMAGE_WIDTH)

.PHONY: doc-images
doc-images: $(BUILD)/tile/tile_placed.png $(BUILD)/engine/engine_placed.png $(BUILD)/engine/engine_routed.png $(BUILD)/tile/tile_routed.png
	@mkdir -p doc/images
	cp $(BUILD)/tile/tile_placed.png doc/images/tile_placed.png
	cp $(BUILD)/engine/engine_placed.png doc/images/engine_placed.png
	cp $(BUILD)/engine/engine_routed.png doc/images/engine_routed.png
	cp $(BUILD)/tile/tile_routed.png doc/images/tile_routed.png
