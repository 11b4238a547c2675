set channel_limit 12.0

set report [open $::env(REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF)] {
  if {![file exists $path]} {
    say "CHANNELS FAIL: missing input $path"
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

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# tile copies by column
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 4} {
  say "CHANNELS FAIL: expected four tile copies, found [llength $tiles]"
  exit 1
}
set columns {}
foreach inst $tiles {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
if {[dict size $columns] != 2} {
  say "CHANNELS FAIL: the tiles stand in [dict size $columns] columns, not two"
  exit 1
}

# channel of each pair
set widest 0.0
dict for {x pair} $columns {
  if {[llength $pair] != 2} {
    lappend problems "column at x = [microns $x] holds [llength $pair] tiles"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] south north
  set south_box [$south getBBox]
  set north_box [$north getBBox]
  set gap [list [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
  set width [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
  set widest [expr {max($widest, $width)}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $gap]} {
      incr rows
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {$inst ne $south && $inst ne $north && [overlaps [box [$inst getBBox]] $gap]} {
      incr cells
    }
  }
  say [format "channel between %s and %s: %.3f um, %d rows, %d cells" [$south getName] [$north getName] $width $rows $cells]
  if {$width > $channel_limit || $width < 0} {
    lappend problems [format "channel between %s and %s is %.3f um" [$south getName] [$north getName] $width]
  }
  if {$rows || $cells} {
    lappend problems "channel between [$south getName] and [$north getName] holds $rows rows and $cells cells"
  }
}

# long edge on the spine
# the spine lies between the two columns, and each copy's pins must face it along its long edge
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $tiles {
  set box [$inst getBBox]
  set facing [expr {[$box xMin] < $centre ? [$box xMax] : [$box xMin]}]
  if {[$box dy] <= [$box dx]} {
    lappend problems "[$inst getName] has its long edge across the spine"
  }
  set away 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] != $facing && [$pin xMax] != $facing} {
      incr away
    }
  }
  say [format "%-8s %-5s %.3f x %.3f um, %d signal pins off the spine edge" [$inst getName] [$inst getOrient] [microns [$box dx]] [microns [$box dy]] $away]
  if {$away} {
    lappend problems "[$inst getName] has $away signal pins off its spine edge"
  }
}

foreach problem $problems {
  say "  $problem"
}
if {[llength $problems]} {
  say [format "CHANNELS FAIL: widest channel %.3f um" $widest]
  exit 1
}
say [format "CHANNELS PASS: widest channel %.3f um, no rows in the channels, every tile's long pin edge on the spine" $widest]
exit 0
