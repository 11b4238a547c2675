foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF) $::env(PDN)] {
  if {![file exists $path]} {
    puts "TILE GRID FAIL: missing input $path"
    exit 1
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# old grid
# straps, rails, vias and supply pins go, so that the grid script lays the whole grid again on the routed cells
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# new grid
source $::env(PDN)

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wires 0
  foreach wire [$net getSWires] {
    incr wires [llength [$wire getWires]]
  }
  set pins 0
  foreach port [$net getBTerms] {
    incr pins [llength [$port getBPins]]
  }
  puts "TILE GRID $name: $wires shapes, $pins pins"
}
write_def $::env(OUT_DEF)
