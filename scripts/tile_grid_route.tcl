foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF)] {
  if {![file exists $path]} {
    puts "TILE ROUTE FAIL: missing input $path"
    exit 1
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the signal wires go, so that the global router routes every net against the grid's obstructions
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# global routing with the tile flow's layers and adjustment, for the resources that the grid leaves and the overflow
# no constraints are read, so clock nets are routed as signals on M2 to M6
set_routing_layers -signal M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORT) -verbose
