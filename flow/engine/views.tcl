# timer settings for the models
# sign-off's timer has no delay term of its own for inputs that switch together, so the hooks take it off here
source $::env(VIEW_HOOKS)

source [file join [file dirname [info script]] setup.tcl]

# parasitics
# the constraints are read again behind the wires, so the port budgets count from the routed arrivals
read_spef $::env(SPEF)
read_modes
set_propagated_clock [all_clocks]

# one corner a session, so the model carries only this corner's clock to output
set views $::env(VIEW_DIR)
set corner $::env(CORNER)
file mkdir $views
write_timing_model -library_name engine_$corner -cell_name engine $views/engine_$corner.lib

# port budget references
# the model has no inner pins, so the latency of each sign-off reference register is kept for the readback,
# measured here where it has the same clock source, wires and derates as the model's arcs
set references {}
set facts [open $::env(SIGNOFF_FACTS)]
while {[gets $facts line] >= 0} {
  if {[regexp {^reference\t(\S+)\t(\S+)\t} $line -> clock name]} {
    dict set references $clock $name
  }
}
close $facts
set budgets [open $views/engine_$corner.budgets w]
foreach clock {clk_core clk_ring} {
  if {![dict exists $references $clock]} {
    error "the sign-off run names no reference register for $clock in $::env(SIGNOFF_FACTS)"
  }
  set name [dict get $references $clock]
  set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
  if {[llength $pin] != 1} {
    error "reference register pin $name not found"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $budgets [format "%s %s %.3f %.3f" $clock $name $early $late]
}
close $budgets

if {![info exists ::env(WRITE_LEF)]} {
  exit
}

# abstract
# the stock abstract blocks M8 and M9 over the whole die and gives the supplies their rails on M1, M2 and M6,
# so the top could reach them nowhere: the supplies keep their M8 and M9 straps, every layer up to M7 is blocked,
# and each shape is cut back to the outline, over which the stock one reaches by half a wire
write_abstract_lef -bloat_occupied_layers $views/engine_stock.lef

set die [ord::get_db_block]
set die [$die getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
proc clip {value limit} {
  format %.3f [expr {min(max($value, 0.0), $limit)}]
}

set channel [open $views/engine_stock.lef]
set lines [split [read $channel] "\n"]
close $channel
set out [open $views/engine.lef w]
set section ""
set keep 1
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section [expr {$pin in {VDD VSS} ? "supply" : "signal"}]
    set keep 1
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
    set keep 1
  } elseif {[regexp {^  END} $line]} {
    set section ""
    set keep 1
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    switch $section {
      supply {set keep [expr {$layer in {M8 M9}}]}
      obstruction {set keep [expr {$layer ni {M8 M9}}]}
    }
  }
  if {!$keep && [regexp {^\s+(LAYER|RECT|POLYGON)} $line]} {
    continue
  }
  if {[regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line "$head[clip $x0 $width] [clip $y0 $height] [clip $x1 $width] [clip $y1 $height]$tail"
  }
  puts $out $line
}
close $out
