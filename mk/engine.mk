ENGINE := $(BUILD)/engine
ENGINE_TILE_VIEWS ?= $(BUILD)/tile/views
ENGINE_PLL_VIEWS := views/pll

ENGINE_SOURCES := $(addprefix rtl/common/,reset_sync.sv sync_bit.sv skid_buffer.sv clock_gate.sv) \
  $(filter-out rtl/engine/pll.sv,$(sort $(wildcard rtl/engine/*.sv)))
# synthesis and layout close the 1.2 GHz grade, and sign-off times the same layout at both periods
ENGINE_SDC := constraints/engine_func_1200mhz.sdc
ENGINE_MACRO_LIBS := $(ENGINE_TILE_VIEWS)/tile_ss.lib $(ENGINE_PLL_VIEWS)/pll_ss.lib
ENGINE_MACRO_LEFS := $(ENGINE_TILE_VIEWS)/tile.lef $(ENGINE_PLL_VIEWS)/pll.lef
ENGINE_FLOW := flow/engine/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl designs/spares.json

# flops that stay off the scan chains
# synchronizer stages, and the core-run flip-flop with its asynchronous clear
ENGINE_SCAN_EXEMPT := *sync*stage1_q* *sync*stage2_q* *core_run_q*

# tile views
# the tile flow writes them, so the engine waits for it unless another view folder is named
ifeq ($(ENGINE_TILE_VIEWS),$(BUILD)/tile/views)
$(addprefix $(ENGINE_TILE_VIEWS)/,tile.lef tile_ss.lib): $(BUILD)/tile/views.done
endif

.PHONY: engine engine-synth engine-floorplan engine-pdn engine-place engine-cts engine-grt engine-route engine-eco engine-gds \
  engine-def engine-image engine-clean
all: engine
engine: engine-gds engine-image
engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-pdn: $(ENGINE)/3_pdn.odb
engine-place: $(ENGINE)/4_place.odb
engine-cts: $(ENGINE)/5_cts.odb
engine-grt: $(ENGINE)/6_grt.odb
engine-route: $(ENGINE)/7_route.odb
engine-eco: $(ENGINE)/final.odb
engine-gds: $(ENGINE)/final.gds
engine-def: $(ENGINE)/4_place.def
engine-image: $(ENGINE)/engine_placed.png

# synthesis
# the tiles and the PLL are black boxes, timed by their own views
$(ENGINE)/synth.stamp: stamp_settings = $(LIBS_SS) $(DONT_USE)
$(ENGINE)/synth.stamp: $(ENGINE_SOURCES) $(ENGINE_SDC) $(ENGINE_MACRO_LIBS) $(SYNTH_SCRIPT) FORCE
	$(write_stamp)

$(ENGINE)/synth.v: $(ENGINE)/synth.stamp
	$(call run_synthesis,engine,$(ENGINE_SOURCES),$(ENGINE_SDC),$(ENGINE),$(ENGINE_MACRO_LIBS),tile pll)

# layout stages
ENGINE_STAGES := $(ENGINE)/2_floorplan.odb $(ENGINE)/3_pdn.odb $(ENGINE)/4_place.odb \
  $(ENGINE)/5_cts.odb $(ENGINE)/6_grt.odb $(ENGINE)/7_route.odb $(ENGINE)/final.odb
$(ENGINE_STAGES): private export TECH_LEF := $(TECH_LEF)
$(ENGINE_STAGES): private export CELL_LEFS := $(CELL_LEFS)
$(ENGINE_STAGES): private export SRAM_LEFS :=
$(ENGINE_STAGES): private export LIBS := $(LIBS_SS)
$(ENGINE_STAGES): private export MACRO_LIBS := $(ENGINE_MACRO_LIBS)
$(ENGINE_STAGES): private export TILE_LEF := $(ENGINE_TILE_VIEWS)/tile.lef
$(ENGINE_STAGES): private export PLL_LEF := $(ENGINE_PLL_VIEWS)/pll.lef
$(ENGINE_STAGES): private export SDC := $(ENGINE_SDC)
$(ENGINE_STAGES): private export RC_FILE := $(RC_FILE)
$(ENGINE_STAGES): private export PNR_DONT_USE := $(PNR_DONT_USE)
$(ENGINE_STAGES): private export STAGE_DIR := $(ENGINE)

# from the clock tree on, both corners and the built tree
ENGINE_MACRO_LIBS_FF := $(ENGINE_TILE_VIEWS)/tile_ff.lib $(ENGINE_PLL_VIEWS)/pll_ff.lib
ENGINE_TREE_STAGES := $(wordlist 4,7,$(ENGINE_STAGES))
# private, so that the placement stages built on the way keep their ideal clocks and one corner
$(ENGINE_TREE_STAGES): private export LIBS_FF := $(LIBS_FF)
$(ENGINE_TREE_STAGES): private export MACRO_LIBS_FF := $(ENGINE_MACRO_LIBS_FF)
$(ENGINE_TREE_STAGES): private export TILE_LIB_SS := $(ENGINE_TILE_VIEWS)/tile_ss.lib
$(ENGINE_TREE_STAGES): private export TILE_LIB_FF := $(ENGINE_TILE_VIEWS)/tile_ff.lib
$(ENGINE_TREE_STAGES): private export EXTRACTION_RULES := $(EXTRACTION_RULES)
$(ENGINE_TREE_STAGES): private export SHIFT_SDC := constraints/engine_shift.sdc
$(wordlist 5,7,$(ENGINE_STAGES)): private export CLOCK_TREE_BUILT := 1

$(ENGINE)/floorplan.stamp: stamp_settings = $(ENGINE_SCAN_EXEMPT)
# the layout starts from the netlist cleared of every tool's name, which check-base-netlist holds to the committed digest
ENGINE_BASE_NETLIST := $(ENGINE)/base.v
$(ENGINE_BASE_NETLIST): $(ENGINE)/synth.v scripts/base_netlist.py
	@$(call base_netlist,engine,$<,$(ENGINE)/synth.stamp) --layout $@

$(ENGINE)/floorplan.stamp: $(ENGINE_BASE_NETLIST) flow/engine/floorplan.tcl $(ENGINE_FLOW) $(ENGINE_MACRO_LEFS) $(ENGINE_MACRO_LIBS) $(ENGINE_SDC) FORCE
	$(write_stamp)

$(ENGINE)/2_floorplan.odb: private export NETLIST := $(ENGINE_BASE_NETLIST)
$(ENGINE)/2_floorplan.odb: private export SCAN_EXEMPT := $(ENGINE_SCAN_EXEMPT)
$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.stamp
	$(call run_pnr,flow/engine/floorplan.tcl,$(ENGINE)/2_floorplan.log)

$(ENGINE)/pdn.stamp: $(ENGINE)/2_floorplan.odb flow/engine/pdn.tcl $(ENGINE_FLOW) FORCE
	$(write_stamp)

$(ENGINE)/3_pdn.odb: private export INPUT_DB := $(ENGINE)/2_floorplan.odb
$(ENGINE)/3_pdn.odb: $(ENGINE)/pdn.stamp
	$(call run_pnr,flow/engine/pdn.tcl,$(ENGINE)/3_pdn.log)

# the tile's core chain lengths, which the spine's splice tops up to an even split, and the longest chain allowed
ENGINE_TILE_CHAINS ?= $(BUILD)/tile/scan_chains.txt
ENGINE_SCAN_MAX_FLOPS := 2850
$(BUILD)/tile/scan_chains.txt: $(BUILD)/tile/3_global_place.odb
	grep -h '^scan chain' $(BUILD)/tile/logs/3_global_place.log > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE)/place.stamp: stamp_settings = $(ENGINE_SCAN_EXEMPT) $(ENGINE_SCAN_MAX_FLOPS)
$(ENGINE)/place.stamp: $(ENGINE)/3_pdn.odb flow/engine/place.tcl $(ENGINE_FLOW) $(ENGINE_TILE_CHAINS) FORCE
	$(write_stamp)

$(ENGINE)/4_place.odb: private export INPUT_DB := $(ENGINE)/3_pdn.odb
$(ENGINE)/4_place.odb: private export SCAN_EXEMPT := $(ENGINE_SCAN_EXEMPT)
$(ENGINE)/4_place.odb: private export TILE_CHAINS := $(ENGINE_TILE_CHAINS)
$(ENGINE)/4_place.odb: private export SCAN_MAX_FLOPS := $(ENGINE_SCAN_MAX_FLOPS)
$(ENGINE)/4_place.odb: $(ENGINE)/place.stamp
	$(call run_pnr,flow/engine/place.tcl,$(ENGINE)/4_place.log)

$(ENGINE)/cts.stamp: $(ENGINE)/4_place.odb flow/engine/cts.tcl flow/engine/stream_hold.tcl $(ENGINE_FLOW) $(ENGINE_MACRO_LIBS_FF) constraints/engine_shift.sdc FORCE
	$(write_stamp)

$(ENGINE)/5_cts.odb: private export INPUT_DB := $(ENGINE)/4_place.odb
$(ENGINE)/5_cts.odb: $(ENGINE)/cts.stamp
	$(call run_pnr,flow/engine/cts.tcl,$(ENGINE)/5_cts.log)
	@cat $(ENGINE)/5_cts.clock.rpt

$(ENGINE)/grt.stamp: $(ENGINE)/5_cts.odb flow/engine/grt.tcl $(ENGINE_FLOW) FORCE
	$(write_stamp)

$(ENGINE)/6_grt.odb: private export INPUT_DB := $(ENGINE)/5_cts.odb
$(ENGINE)/6_grt.odb: $(ENGINE)/grt.stamp
	$(call run_pnr,flow/engine/grt.tcl,$(ENGINE)/6_grt.log)

$(ENGINE)/route.stamp: $(ENGINE)/6_grt.odb flow/engine/route.tcl $(ENGINE_FLOW) FORCE
	$(write_stamp)

$(ENGINE)/7_route.odb: private export INPUT_DB := $(ENGINE)/6_grt.odb
$(ENGINE)/7_route.odb: $(ENGINE)/route.stamp
	$(call run_pnr,flow/engine/route.tcl,$(ENGINE)/7_route.log)

# eco
# the last repairs on the routed database, rerun whenever the route or this script changes
$(ENGINE)/eco.stamp: $(ENGINE)/7_route.odb flow/engine/eco.tcl flow/engine/stream_hold.tcl $(ENGINE_FLOW) FORCE
	$(write_stamp)

$(ENGINE)/final.odb: private export INPUT_DB := $(ENGINE)/7_route.odb
$(ENGINE)/final.odb: $(ENGINE)/eco.stamp
	$(call run_pnr,flow/engine/eco.tcl,$(ENGINE)/8_eco.log)

$(ENGINE)/final.def: $(ENGINE)/final.odb
	@test -s $@

# gds
# the open layout viewer streams the final DEF with the kit's layer map and puts the cells' and the tile's layouts in as instances
ENGINE_TILE_GDS ?= $(BUILD)/tile/final.gds
ENGINE_CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(ENGINE)/final.gds: $(ENGINE)/final.def flow/engine/stream.py $(ENGINE_TILE_GDS) $(ENGINE_TILE_VIEWS)/tile.lef
	klayout -zz -rd def_file=$< -rd gds_out=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lefs=$(TECH_LEF) $(CELL_LEFS) $(ENGINE_TILE_VIEWS)/tile.lef $(ENGINE_PLL_VIEWS)/pll.lef" \
	  -rd "layouts=$(ENGINE_CELL_GDS) $(ENGINE_TILE_GDS)" -rd black_boxes=pll \
	  -r flow/engine/stream.py > $(ENGINE)/stream.log 2>&1 || { tail -5 $(ENGINE)/stream.log; rm -f $@; false; }
	@tail -1 $(ENGINE)/stream.log

# placed layout for the early sign-off run
$(ENGINE)/4_place.def: $(ENGINE)/4_place.odb
	@test -s $@

# timing by class of path, placed and after the tree
ENGINE_NAMED_PATHS := \
  stream_inputs *axis_t* - - \
  stream_outputs - - *axis* \
  stream_buffer - - u_stream_input.*/D \
  issue - - u_command_sequencer.*/D \
  from_issue u_command_sequencer.issue_*/CLK - - \
  command_links - - g_tile*.u_command_branch.*/D \
  into_tiles - - u_tile*/cmd_* \
  from_tiles u_tile*/* - - \
  response_links - - g_tile*.u_response_branch.*/D \
  collector - - u_result_collector.*/D \
  ring_crossing - - u_clear_bad_sync.stage1_q*/D \
  core_run u_pll_control.core_run_q*/CLK - -

.PHONY: engine-report engine-report-cts
engine-report: $(ENGINE)/reports/wns.rpt
engine-report-cts: $(ENGINE)/reports_cts/wns.rpt

$(ENGINE)/reports/wns.rpt: $(ENGINE)/4_place.odb flow/engine/report.tcl scripts/path_classes.tcl
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS= LIBS="$(LIBS_SS)" MACRO_LIBS="$(ENGINE_MACRO_LIBS)" TILE_LEF=$(ENGINE_TILE_VIEWS)/tile.lef \
	  PLL_LEF=$(ENGINE_PLL_VIEWS)/pll.lef SDC=$(ENGINE_SDC) RC_FILE=$(RC_FILE) PNR_DONT_USE="$(PNR_DONT_USE)" STAGE_DIR=$(ENGINE) \
	  INPUT_DB=$< REPORT_DIR=$(@D) NAMED_PATHS='$(ENGINE_NAMED_PATHS)' $(call run_pnr,flow/engine/report.tcl,$(ENGINE)/report.log)
	@cat $@ $(@D)/classes.rpt

$(ENGINE)/reports_cts/wns.rpt: $(ENGINE)/5_cts.odb flow/engine/report.tcl scripts/path_classes.tcl
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS= LIBS="$(LIBS_SS)" MACRO_LIBS="$(ENGINE_MACRO_LIBS)" TILE_LEF=$(ENGINE_TILE_VIEWS)/tile.lef \
	  PLL_LEF=$(ENGINE_PLL_VIEWS)/pll.lef SDC=$(ENGINE_SDC) RC_FILE=$(RC_FILE) PNR_DONT_USE="$(PNR_DONT_USE)" STAGE_DIR=$(ENGINE) \
	  CLOCK_TREE_BUILT=1 INPUT_DB=$< REPORT_DIR=$(@D) NAMED_PATHS='$(ENGINE_NAMED_PATHS)' $(call run_pnr,flow/engine/report.tcl,$(ENGINE)/report_cts.log)
	@cat $@ $(@D)/classes.rpt

# picture
# the router cannot draw, so the open viewer renders the placed DEF
$(ENGINE)/engine_placed.png: $(ENGINE)/4_place.def flow/engine/image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" TILE_LEF=$(ENGINE_TILE_VIEWS)/tile.lef PLL_LEF=$(ENGINE_PLL_VIEWS)/pll.lef \
	  IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=$(ENGINE_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) -log $(ENGINE)/image.log flow/engine/image.tcl > /dev/null 2>&1

engine-clean:
	rm -rf $(ENGINE)/*.stamp $(ENGINE)/*.odb $(ENGINE)/*.def $(ENGINE)/*.log $(ENGINE)/synth* $(ENGINE)/*.rpt $(ENGINE)/*.png
