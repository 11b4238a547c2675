set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

# libraries
# from the clock tree on, the slow and fast corners are loaded together so that repair sees both
if {[info exists ::env(LIBS_FF)]} {
  define_corners ss ff
  load_libraries {}
  foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
    read_liberty -corner ff $lib
  }
} else {
  load_libraries [concat $::env(LIBS) $::env(MACRO_LIBS)]
}
read_lef $::env(TILE_LEF)
read_lef $::env(PLL_LEF)
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design engine
}
# constraints
# with both corners loaded the shift mode joins as scenes of its own, so repair pads its hold paths without losing the functional setup
proc read_modes {} {
  if {![info exists ::env(SHIFT_SDC)]} {
    read_sdc_strict $::env(SDC)
    return
  }
  set_mode func
  read_sdc_strict $::env(SDC)
  set_mode shift
  if {[llength [sta::scenes]] < 4} {
    define_scene shift_ss -mode shift -liberty [concat $::env(LIBS) $::env(MACRO_LIBS)]
    define_scene shift_ff -mode shift -liberty [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)]
  }
  read_sdc_strict $::env(SHIFT_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_modes
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# parasitics
source $::env(RC_FILE)
# clock nets run on M5 and M6, whose resistance is far below the kit's clock estimate
set_wire_rc -clock -layers {M5 M6}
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
  set_routing_layers -signal M2-M7 -clock M5-M6
}
set_dont_use $::env(PNR_DONT_USE)
