SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-function-tile ci-function-engine ci-early-tile ci-early-engine

ci: model-test ci-function-tile ci-function-engine ci-early-tile ci-early-engine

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

.PHONY: doc-images
doc-images: $(BUILD)/tile/tile_placed.png $(BUILD)/engine/engine_placed.png
	@mkdir -p doc/images
	cp $(BUILD)/tile/tile_placed.png doc/images/tile_placed.png
	cp $(BUILD)/engine/engine_placed.png doc/images/engine_placed.png
