TILE_DIR := $(BUILD)/tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_VIEWS := $(TILE_DIR)/views
TILE_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
# synthesis and layout close the 1.2 GHz grade, and sign-off times the same layout at both periods
TILE_SDC := constraints/tile_func_1200mhz.sdc
TILE_FLOW := $(wildcard flow/lib/*.tcl) flow/tile/setup.tcl designs/spares.json

# named paths for the timing report, by class: name, from, through, to
# the skip loop runs from the remaining-mask register through the search to the activation address pins
TILE_NAMED_PATHS := \
  skip_loop u_skip.remaining_q*/CLK - *u_activation.u_ram/addr_in* \
  skip_control - - u_skip.*/D \
  activation_read *u_activation.u_ram/clk - u_lanes.block_q*/D \
  sram_read *u_ram/clk - - \
  sram_inputs - - *u_ram/*_in* \
  operand_select u_lanes.block_q*/CLK - u_lanes.g_lane*.u_lane.activation_q*/D \
  lane_operands - - u_lanes.g_lane*.u_lane.*_q*/D \
  multiplier - - u_lanes.g_lane*.u_lane.product_q*/D \
  accumulate - - u_lanes.g_lane*.u_lane.sum_q*/D \
  writeback - - u_writeback.*/D \
  link - - u_link.*/D \
  decoder - - u_decoder.*/D \
  loader - - u_loader.*/D \
  drain - - u_drain.*/D \
  input_ports cmd_* - - \
  output_ports - - rsp_* \
  ring_crossing - - u_ring.u_clear_*.stage1_q*/D \
  clock_gate_enable - - *u_icg/ENA

tile_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)" \
  RC_FILE=$(RC_FILE) PNR_DONT_USE="$(PNR_DONT_USE)" STAGE_DIR=$(TILE_DIR) SDC=$(TILE_SDC)

.PHONY: tile tile-ci tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-route tile-eco tile-gds tile-report tile-report-cts tile-views \
  tile-views-floorplan tile-image tile-shift-constraints tile-equiv tile-equiv-global tile-equiv-placed tile-check \
  tile-check-global tile-metal-eco
all: tile
ci: tile-ci
tile: tile-report tile-gds tile-views tile-image tile-shift-constraints tile-equiv tile-equiv-placed tile-check
tile-ci: tile-global-place tile-shift-constraints tile-equiv tile-equiv-global tile-check-global
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-global-place: $(TILE_DIR)/3_global_place.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-cts: $(TILE_DIR)/5_cts.odb
tile-route: $(TILE_DIR)/6_route.odb
tile-eco: $(TILE_DIR)/final.odb
tile-gds: $(TILE_DIR)/final.gds
tile-report: $(TILE_DIR)/reports/wns.rpt
tile-views: $(TILE_DIR)/views.done
tile-views-floorplan: $(TILE_DIR)/views_floorplan.done
tile-image: $(TILE_DIR)/tile_placed.png
tile-shift-constraints: $(TILE_DIR)/shift_constraints.rpt
tile-equiv: $(TILE_DIR)/equiv_synth.ok
tile-equiv-global: $(TILE_DIR)/equiv_global.ok
tile-equiv-placed: $(TILE_DIR)/equiv_placed.ok

# synthesis
$(TILE_DIR)/synth.sum: stamp_settings = $(LIBS_SS) $(SRAM_LIBS) $(DONT_USE)
$(TILE_DIR)/synth.sum: $(TILE_SOURCES) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE
	$(write_stamp)

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.sum
	@mkdir -p $(@D)
	@$(call run_synthesis,tile,$(TILE_SOURCES),$(TILE_SDC),$(TILE_DIR),$(SRAM_LIBS),)
	@cat $(TILE_DIR)/synth_counts.txt

# netlist for layout
# cleared of every tool's name, and held to the committed digest by check-base-netlist
TILE_BASE_NETLIST := $(TILE_DIR)/base.v
$(TILE_BASE_NETLIST): $(TILE_DIR)/synth.v scripts/base_netlist.py
	@$(call base_netlist,tile,$<,$(TILE_DIR)/synth.sum) --layout $@

# floorplan
$(TILE_DIR)/floorplan.sum: stamp_settings = $(LIBS_SS) $(PNR_DONT_USE)
$(TILE_DIR)/floorplan.sum: $(TILE_BASE_NETLIST) $(TILE_SDC) $(TILE_FLOW) flow/tile/floorplan.tcl flow/tile/pdn.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.sum
	@mkdir -p $(TILE_LOGS)
	@$(tile_env) LIBS="$(LIBS_SS)" NETLIST=$(TILE_BASE_NETLIST) $(call run_pnr,flow/tile/floorplan.tcl,$(TILE_LOGS)/2_floorplan.log)

# global placement
$(TILE_DIR)/global_place.sum: stamp_settings = $(LIBS_SS) $(PNR_DONT_USE)
$(TILE_DIR)/global_place.sum: $(TILE_DIR)/2_floorplan.odb $(TILE_SDC) $(TILE_FLOW) flow/tile/global_place.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/3_global_place.odb: $(TILE_DIR)/global_place.sum
	@$(tile_env) LIBS="$(LIBS_SS)" INPUT_DB=$(TILE_DIR)/2_floorplan.odb $(call run_pnr,flow/tile/global_place.tcl,$(TILE_LOGS)/3_global_place.log)

# repair and detailed placement
$(TILE_DIR)/place.sum: stamp_settings = $(LIBS_SS) $(PNR_DONT_USE)
$(TILE_DIR)/place.sum: $(TILE_DIR)/3_global_place.odb $(TILE_SDC) $(TILE_FLOW) flow/tile/place.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/place.sum
	@$(tile_env) LIBS="$(LIBS_SS)" INPUT_DB=$(TILE_DIR)/3_global_place.odb $(call run_pnr,flow/tile/place.tcl,$(TILE_LOGS)/4_place.log)

# clock tree
# from here on every stage times and repairs the slow and fast corners together
tile_corners = CORNERS="slow fast" LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)"

$(TILE_DIR)/cts.sum: stamp_settings = $(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE)
$(TILE_DIR)/cts.sum: $(TILE_DIR)/4_place.odb $(TILE_SDC) $(TILE_FLOW) flow/lib/clock.tcl flow/tile/cts.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/cts.sum
	@$(tile_env) $(tile_corners) INPUT_DB=$(TILE_DIR)/4_place.odb REPORT_DIR=$(TILE_DIR)/reports \
	  $(call run_pnr,flow/tile/cts.tcl,$(TILE_LOGS)/5_cts.log)
	@cat $(TILE_DIR)/reports/cts_port_offsets.rpt

# routing
$(TILE_DIR)/route.sum: stamp_settings = $(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE) $(EXTRACTION_RULES)
$(TILE_DIR)/route.sum: $(TILE_DIR)/5_cts.odb $(TILE_SDC) $(TILE_FLOW) flow/lib/clock.tcl flow/tile/route.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/route.sum
	@$(tile_env) $(tile_corners) CLOCK_TREE_BUILT=1 INPUT_DB=$(TILE_DIR)/5_cts.odb REPORT_DIR=$(TILE_DIR)/reports EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  $(call run_pnr,flow/tile/route.tcl,$(TILE_LOGS)/6_route.log)
	@cat $(TILE_DIR)/reports/route_summary.rpt

# eco and final layout
# the eco stage always runs after routing, and writes the final database even when it finds nothing to mend
$(TILE_DIR)/eco.sum: stamp_settings = $(LIBS_SS) $(LIBS_FF) $(PNR_DONT_USE) $(EXTRACTION_RULES)
$(TILE_DIR)/eco.sum: $(TILE_DIR)/6_route.odb $(TILE_SDC) $(TILE_FLOW) flow/lib/clock.tcl flow/tile/eco.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/final.odb: $(TILE_DIR)/eco.sum
	@$(tile_env) $(tile_corners) CLOCK_TREE_BUILT=1 INPUT_DB=$(TILE_DIR)/6_route.odb REPORT_DIR=$(TILE_DIR)/reports EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  $(call run_pnr,flow/tile/eco.tcl,$(TILE_LOGS)/7_eco.log)
	@cat $(TILE_DIR)/reports/eco_summary.rpt

# stream
# the cells stay instances of the kit's layouts, and the srams are black boxes
TILE_GDS_CELLS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# $(call stream_tile,def,gds,log)
stream_tile = klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=tile -rd def_file=$(1) \
  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -rd gds_files="$(TILE_GDS_CELLS)" -rd allow_empty='fakeram_.*' \
  -rd output=$(2) -r flow/lib/stream_gds.py > $(3) 2>&1 || { tail -20 $(3); false; }

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb flow/lib/stream_gds.py
	@$(call stream_tile,$(TILE_DIR)/final.def,$@,$(TILE_LOGS)/stream.log)
	@tail -3 $(TILE_LOGS)/stream.log

# shift mode constraints on the placed netlist
$(TILE_DIR)/shift_constraints.rpt: $(TILE_DIR)/3_global_place.odb constraints/tile_shift.sdc flow/tile/check_mode.tcl
	@$(tile_env) SDC=constraints/tile_shift.sdc LIBS="$(LIBS_SS)" INPUT_DB=$< REPORT=$@ \
	  $(call run_pnr,flow/tile/check_mode.tcl,$(TILE_LOGS)/shift_constraints.log)

# reports
$(TILE_DIR)/reports/wns.rpt: $(TILE_DIR)/4_place.odb flow/tile/report.tcl scripts/path_classes.tcl
	@$(tile_env) LIBS="$(LIBS_SS)" INPUT_DB=$< REPORT_DIR=$(TILE_DIR)/reports NAMED_PATHS='$(TILE_NAMED_PATHS)' \
	  $(call run_pnr,flow/tile/report.tcl,$(TILE_LOGS)/report.log)
	@cat $(TILE_DIR)/reports/wns.rpt $(TILE_DIR)/reports/area.rpt $(TILE_DIR)/reports/classes.rpt

# the same reports after the clock tree, with propagated clocks
tile-report-cts: $(TILE_DIR)/reports_cts/wns.rpt
$(TILE_DIR)/reports_cts/wns.rpt: $(TILE_DIR)/5_cts.odb flow/tile/report.tcl scripts/path_classes.tcl
	@$(tile_env) LIBS="$(LIBS_SS)" INPUT_DB=$< CLOCK_TREE_BUILT=1 REPORT_DIR=$(TILE_DIR)/reports_cts NAMED_PATHS='$(TILE_NAMED_PATHS)' \
	  $(call run_pnr,flow/tile/report.tcl,$(TILE_LOGS)/report_cts.log)
	@cat $(TILE_DIR)/reports_cts/wns.rpt $(TILE_DIR)/reports_cts/classes.rpt

# the same reports on the final layout, with its extracted parasitics and propagated clocks
tile-report-final: $(TILE_DIR)/reports_final/wns.rpt
$(TILE_DIR)/reports_final/wns.rpt: $(TILE_DIR)/final.odb flow/tile/report.tcl
	@$(tile_env) LIBS="$(LIBS_SS)" INPUT_DB=$< SPEF=$(TILE_DIR)/final.spef CLOCK_TREE_BUILT=1 REPORT_DIR=$(TILE_DIR)/reports_final NAMED_PATHS='$(TILE_NAMED_PATHS)' \
	  $(call run_pnr,flow/tile/report.tcl,$(TILE_LOGS)/report_final.log)
	@cat $(TILE_DIR)/reports_final/wns.rpt

# views
# each corner in its own session, from the constraints without port drivers
# the floorplan's views come first, so the engine can start, and the routed ones replace them
TILE_VIEW_STAGE ?= final
tile_view = $(tile_env) LIBS="$(LIBS_$(1))" CORNER=$(shell echo $(1) | tr A-Z a-z) INPUT_DB=$(2) VIEW_DIR=$(TILE_VIEWS) SDC_PORT_DRIVERS=0 \
  $(if $(filter 5_cts 6_route 7_eco final,$(notdir $(basename $(2)))),CLOCK_TREE_BUILT=1) \
  $(if $(filter 6_route 7_eco final,$(notdir $(basename $(2)))),EXTRACTION_RULES=$(EXTRACTION_RULES))

$(TILE_DIR)/views.sum: stamp_settings = $(TILE_VIEW_STAGE) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(EXTRACTION_RULES)
$(TILE_DIR)/views.sum: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_SDC) $(TILE_FLOW) flow/tile/views.tcl FORCE
	$(write_stamp)

$(TILE_DIR)/views.done: $(TILE_DIR)/views.sum $(TILE_DIR)/views_floorplan.done
	@$(call tile_view,SS,$(TILE_DIR)/$(TILE_VIEW_STAGE).odb) PLACED=1 WRITE_LEF=1 $(call run_pnr,flow/tile/views.tcl,$(TILE_LOGS)/views_ss.log)
	@$(call tile_view,TT,$(TILE_DIR)/$(TILE_VIEW_STAGE).odb) PLACED=1 $(call run_pnr,flow/tile/views.tcl,$(TILE_LOGS)/views_tt.log)
	@$(call tile_view,FF,$(TILE_DIR)/$(TILE_VIEW_STAGE).odb) PLACED=1 $(call run_pnr,flow/tile/views.tcl,$(TILE_LOGS)/views_ff.log)
	@touch $@

$(TILE_DIR)/views_floorplan.sum: stamp_settings = $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
$(TILE_DIR)/views_floorplan.sum: $(TILE_DIR)/2_floorplan.odb $(TILE_SDC) flow/tile/views.tcl FORCE
	$(write_stamp)

# the routed views share their file names, so they are written again after these
$(TILE_DIR)/views_floorplan.done: $(TILE_DIR)/views_floorplan.sum
	@$(call tile_view,SS,$(TILE_DIR)/2_floorplan.odb) WRITE_LEF=1 $(call run_pnr,flow/tile/views.tcl,$(TILE_LOGS)/views_floorplan_ss.log)
	@$(call tile_view,TT,$(TILE_DIR)/2_floorplan.odb) $(call run_pnr,flow/tile/views.tcl,$(TILE_LOGS)/views_floorplan_tt.log)
	@$(call tile_view,FF,$(TILE_DIR)/2_floorplan.odb) $(call run_pnr,flow/tile/views.tcl,$(TILE_LOGS)/views_floorplan_ff.log)
	@touch $@

# picture
$(TILE_DIR)/tile_placed.png: $(TILE_DIR)/4_place.odb flow/tile/image.tcl
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)" INPUT_DEF=$(TILE_DIR)/4_place.def IMAGE=$@ IMAGE_WIDTH=$(TILE_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/tile/image.tcl > $(TILE_LOGS)/image.log 2>&1

# equivalence
$(TILE_DIR)/equiv_synth.ok: $(TILE_DIR)/synth.v $(EQUIV_SCRIPT) tools/equiv_job.yaml.in
	@$(call run_equiv,tile,$(TILE_SOURCES),$<,$(TILE_DIR)/synth_stages,$(TILE_DIR)/equiv/synth,$(LIBS_SS) $(SRAM_LIBS),clk ring_clk,scan_out)
	@touch $@

$(TILE_DIR)/equiv_global.ok: $(TILE_DIR)/3_global_place.odb $(EQUIV_SCRIPT) tools/equiv_job.yaml.in
	@$(call run_equiv,tile,$(TILE_SOURCES),$(TILE_DIR)/3_global_place.v,$(TILE_DIR)/synth_stages,$(TILE_DIR)/equiv/global,$(LIBS_SS) $(SRAM_LIBS),clk ring_clk,scan_out)
	@touch $@

$(TILE_DIR)/equiv_placed.ok: $(TILE_DIR)/4_place.odb $(EQUIV_SCRIPT) tools/equiv_job.yaml.in
	@$(call run_equiv,tile,$(TILE_SOURCES),$(TILE_DIR)/4_place.v,$(TILE_DIR)/synth_stages,$(TILE_DIR)/equiv/placed,$(LIBS_SS) $(SRAM_LIBS),clk ring_clk,scan_out)
	@touch $@

# floorplan and scan targets
tile_check = python3 scripts/check_floorplan.py --def $(1) --flow flow/tile --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

tile-check: $(TILE_DIR)/4_place.odb
	@$(call tile_check,$(TILE_DIR)/4_place.def)

tile-check-global: $(TILE_DIR)/3_global_place.odb
	@$(call tile_check,$(TILE_DIR)/3_global_place.def)

# metal-only change
# a gate-level patch goes onto the spares of a routed base, whose cells all stay where they are
ECO_BASE ?= $(TILE_DIR)
ECO_DIR ?= $(BUILD)/tile_metal_eco
ECO_PATHS ?=
SPARE_PLAN := designs/spares.json

tile-metal-eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/edits.tcl: $(ECO_BASE)/final.odb $(ECO_PATCH) $(SPARE_PLAN) scripts/spare_map.py
	@test -n "$(ECO_PATCH)" || { echo "tile-metal-eco: give ECO_PATCH"; false; }
	@mkdir -p $(ECO_DIR)/logs
	@python3 scripts/spare_map.py --netlist $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --liberty $(LIBS_SS) --spares $(SPARE_PLAN) --patch $(ECO_PATCH) \
	  --edits $@ --table $(ECO_DIR)/spares.tsv > $(ECO_DIR)/logs/spare_map.log 2>&1 || { cat $(ECO_DIR)/logs/spare_map.log; false; }
	@grep -v '^find' $(ECO_DIR)/logs/spare_map.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/edits.tcl $(TILE_SDC) $(TILE_FLOW) flow/lib/clock.tcl flow/tile/metal_eco.tcl scripts/rerouted_nets.py
	@$(tile_env) $(tile_corners) CLOCK_TREE_BUILT=1 STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ECO_BASE)/final.odb EDITS=$< \
	  REPORT_DIR=$(ECO_DIR)/reports EXTRACTION_RULES=$(EXTRACTION_RULES) ECO_PATHS='$(ECO_PATHS)' \
	  $(call run_pnr,flow/tile/metal_eco.tcl,$(ECO_DIR)/logs/metal_eco.log)
	@python3 scripts/rerouted_nets.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def --renamed $(ECO_DIR)/reports/metal_eco_renamed.txt \
	  --list $(ECO_DIR)/reports/metal_eco_nets.txt >> $(ECO_DIR)/reports/metal_eco_summary.rpt
	@cat $(ECO_DIR)/reports/metal_eco_summary.rpt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/lib/stream_gds.py
	@$(call stream_tile,$(ECO_DIR)/final.def,$@,$(ECO_DIR)/logs/stream.log)
	@tail -3 $(ECO_DIR)/logs/stream.log
