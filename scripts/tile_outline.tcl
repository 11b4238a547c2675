set utilization_target 53.0
set utilization_tolerance 2.0
set aspect_target 1.3
set aspect_tolerance 0.02

set report [open $::env(REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF)] {
  if {![file exists $path]} {
    say "TILE OUTLINE FAIL: missing input $path"
    exit 1
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set problems {}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# utilization
# standard cells with taps plus macros over the core, without fill and decap
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr skipped
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
say [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2, %d fill and decap cells left out" $core_area $cell_area $macro_area $skipped]
say [format "utilization %.2f %% (target %.0f %% within %.0f points)" $utilization $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend problems [format "utilization %.2f %%" $utilization]
}

# outline
# the pin edge is the spine side, so it must be a long edge
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
say [format "outline %.3f x %.3f um, %.3f:1" $width $height $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend problems [format "aspect %.3f:1" $aspect]
}
set sides {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict incr sides west
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr sides east
  } elseif {[$box yMin] == [$die yMin]} {
    dict incr sides south
  } elseif {[$box yMax] == [$die yMax]} {
    dict incr sides north
  } else {
    dict incr sides inside
  }
}
say "signal pins by edge: $sides"
if {[dict size $sides] != 1} {
  lappend problems "signal pins on more than one edge"
}
set pin_side [lindex [dict keys $sides] 0]
set long_sides [expr {$height > $width ? {west east} : {south north}}]
if {$pin_side ni $long_sides} {
  lappend problems "the pin edge ($pin_side) is a short edge"
}

foreach problem $problems {
  say "  $problem"
}
if {[llength $problems]} {
  say [format "TILE OUTLINE FAIL: utilization %.2f %%, %.3f:1" $utilization $aspect]
  exit 1
}
say [format "TILE OUTLINE PASS: utilization %.2f %%, %.3f:1, pins on the long %s edge" $utilization $aspect $pin_side]
exit 0
