SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS := tools/hooks/pnr.tcl
# the router's grid builder feeds a rail that runs on past its last strap with a short strap only when asked
PNR_RAIL_END_FEED := -feed_rail_ends
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# the tools' own names, which no base netlist may hold
TOOL_NAMES := $(SYNTH) $(PNR) $(EQUIV) poppy

# synthesis
# $(call run_synthesis,top,sources,sdc,folder,macro libraries,black boxes)
run_synthesis = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) "sources=$(2)" sdc=$(3) \
  netlist=$(4)/synth.v stages=$(4)/synth_stages counts=$(4)/synth_counts.txt \
  "libs=$(LIBS_SS)" "macro_libs=$(5)" "blackboxes=$(6)" "dont_use=$(DONT_USE)" threads=$(THREADS) \
  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; false; }

# place and route
# $(call run_pnr,script,log)
run_pnr = PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null 2>&1 && echo "$(1): done, $(2)" || { grep -E 'ERROR|Error' $(2) | tail -20; false; }

# equivalence
# $(call run_equiv,top,sources,netlist,stages,folder,libraries,clocks,removed ports)
run_equiv = $(EQUIV_SCRIPT) top=$(1) "sources=$(2)" netlist=$(3) stages=$(4) folder=$(5) \
  "libs=$(6)" "clocks=$(7)" "removed=$(8)" threads=$(THREADS)
