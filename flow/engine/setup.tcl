set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

load_libraries [concat $::env(LIBS) $::env(MACRO_LIBS)]
read_lef $::env(TILE_LEF)
read_lef $::env(PLL_LEF)
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design engine
}
read_sdc_strict $::env(SDC)

# parasitics
source $::env(RC_FILE)
# clock nets run on M5 and M6, whose resistance is far below the kit's clock estimate
set_wire_rc -clock -layer M5
# the kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# router settings of the installed tool
set repair_design_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# layers and cells
# M1 carries the cell pins and rails, so signals start on M2, and the layers need the tracks of the floorplan
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set_dont_use $::env(PNR_DONT_USE)
