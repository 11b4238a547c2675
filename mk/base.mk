BASE := base

# base netlists
# each level's netlist as it entered layout, cleared of every tool's name; the synthesis stamp beside it must hold this
# checkout's sources
CHECK_TILE_SYNTH ?= $(BUILD)/tile/synth.v
CHECK_ENGINE_SYNTH ?= $(BUILD)/engine/synth.v
BASE_TOOL_NAMES := $(TOOL_NAMES) yosys openroad
base_netlist = $(PYTHON) scripts/base_netlist.py --level $(1) --netlist $(2) --stamp $(3) --tools $(BASE_TOOL_NAMES)
tile_base_netlist = $(call base_netlist,tile,$(CHECK_TILE_SYNTH),$(dir $(CHECK_TILE_SYNTH))synth.sum)
engine_base_netlist = $(call base_netlist,engine,$(CHECK_ENGINE_SYNTH),$(dir $(CHECK_ENGINE_SYNTH))synth.stamp)

.PHONY: base-netlists check-base-netlist check-base-netlist-fault
base-netlists:
	$(tile_base_netlist) --write $(BASE)/tile.v
	$(engine_base_netlist) --write $(BASE)/engine.v

check-base-netlist: $(CHECK_TILE_SYNTH) $(CHECK_ENGINE_SYNTH)
	@$(tile_base_netlist) --check $(BASE)/tile.v
	@$(engine_base_netlist) --check $(BASE)/engine.v

# a base netlist of the tile written afresh must pass, and a copy with its first RVT cell taken as LVT must fail
check-base-netlist-fault:
	@mkdir -p $(CHECKS)/base
	@$(tile_base_netlist) --write $(CHECKS)/base/tile.v
	@$(tile_base_netlist) --check $(CHECKS)/base/tile.v
	perl -pe 'if (!$$done && s/^(\s+\w+_ASAP7_75t_)R /$${1}L /) { $$done = 1 }' $(CHECKS)/base/tile.v > $(CHECKS)/base/tile_lvt.v
	@$(call expect_fail,$(tile_base_netlist) --check $(CHECKS)/base/tile_lvt.v,^BASE NETLIST FAIL: tile. .* differs at line)

