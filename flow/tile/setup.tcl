set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

if {[info exists ::env(CORNERS)]} {
  load_libraries {}
} else {
  load_libraries [concat $::env(LIBS) $::env(SRAM_LIBS)]
}
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design tile
}

read_constraints

# parasitics
source $::env(RC_FILE)
# clock nets run on M5 and M6, whose resistance is far below the kit's clock estimate
set_wire_rc -clock -layer M5

# router settings of the installed tool
set repair_design_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# layers and cells
set routing_layers {-signal M2-M6 -clock M2-M6}
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers {*}$routing_layers
}
set_dont_use $::env(PNR_DONT_USE)
