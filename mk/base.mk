BASE := base

# base netlists
# each level's netlist enters layout cleared of every tool's name, and only its digest is committed; the synthesis stamp beside
# it must hold this checkout's sources
CHECK_TILE_SYNTH ?= $(BUILD)/tile/synth.v
CHECK_ENGINE_SYNTH ?= $(BUILD)/engine/synth.v
BASE_TOOL_NAMES := $(TOOL_NAMES) yosys openroad
base_netlist = $(PYTHON) scripts/base_netlist.py --level $(1) --netlist $(2) --stamp $(3) --tools $(BASE_TOOL_NAMES)
tile_base_netlist = $(call base_netlist,tile,$(CHECK_TILE_SYNTH),$(dir $(CHECK_TILE_SYNTH))synth.sum)
engine_base_netlist = $(call base_netlist,engine,$(CHECK_ENGINE_SYNTH),$(dir $(CHECK_ENGINE_SYNTH))synth.stamp)

.PHONY: base-netlist-digests check-base-netlist check-base-netlist-fault
base-netlist-digests: $(CHECK_TILE_SYNTH) $(CHECK_ENGINE_SYNTH)
	$(tile_base_netlist) --write $(BASE)/tile.netlist.digest
	$(engine_base_netlist) --write $(BASE)/engine.netlist.digest

check-base-netlist: $(CHECK_TILE_SYNTH) $(CHECK_ENGINE_SYNTH)
	@$(tile_base_netlist) --check $(BASE)/tile.netlist.digest
	@$(engine_base_netlist) --check $(BASE)/engine.netlist.digest

# a copy of the tile's synthesis with its first RVT cell taken as LVT must fail
check-base-netlist-fault: $(CHECK_TILE_SYNTH)
	@mkdir -p $(CHECKS)/base
	perl -pe 'if (!$$done && s/^(\s+\w+_ASAP7_75t_)R /$${1}L /) { $$done = 1 }' $(CHECK_TILE_SYNTH) > $(CHECKS)/base/tile_lvt.v
	@$(call expect_fail,$(call base_netlist,tile,$(CHECKS)/base/tile_lvt.v,$(dir $(CHECK_TILE_SYNTH))synth.sum) --check $(BASE)/tile.netlist.digest,^BASE NETLIST FAIL: tile, .* gives [0-9]* lines and sha256)

# base layer digests
# every layer but M2 and up and V1 and up, digested over its geometry, so that the dates and cell order of a GDS do not count
CHECK_TILE_GDS ?= $(BUILD)/tile/final.gds
CHECK_ENGINE_GDS ?= $(BUILD)/engine/final.gds
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt
# one site of the kit's rows
SITE_UM := 0.054
base_digest = $(KLAYOUT_PYTHON) scripts/base_digest.py --layers $(KIT_LAYERS) --level $(1) --gds $(2)

.PHONY: base-digests check-base-digest check-base-digest-fault
base-digests: base-netlist-digests
	$(call base_digest,tile,$(CHECK_TILE_GDS)) --write $(BASE)/tile.digest
	$(call base_digest,engine,$(CHECK_ENGINE_GDS)) --write $(BASE)/engine.digest

check-base-digest:
	@$(call base_digest,tile,$(CHECK_TILE_GDS)) --check $(BASE)/tile.digest
	@$(call base_digest,engine,$(CHECK_ENGINE_GDS)) --check $(BASE)/engine.digest

# a digest of the tile written afresh, against which a copy of its GDS written in reverse cell order must pass and a copy with
# one kit cell moved a site east must fail
check-base-digest-fault:
	@mkdir -p $(CHECKS)/base
	@$(call base_digest,tile,$(CHECK_TILE_GDS)) --write $(CHECKS)/base/tile.digest > /dev/null
	@$(call base_digest,tile,$(CHECK_TILE_GDS)) --copy $(CHECKS)/base/tile_reordered.gds
	@$(call base_digest,tile,$(CHECKS)/base/tile_reordered.gds) --check $(CHECKS)/base/tile.digest
	@$(call base_digest,tile,$(CHECK_TILE_GDS)) --copy $(CHECKS)/base/tile_moved.gds --shift $(SITE_UM)
	@$(call expect_fail,$(call base_digest,tile,$(CHECKS)/base/tile_moved.gds) --check $(CHECKS)/base/tile.digest,^BASE DIGEST FAIL)
	@rm -f $(CHECKS)/base/tile_reordered.gds $(CHECKS)/base/tile_moved.gds
