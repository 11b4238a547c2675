set keepout 5.0
set lowest_free_layer M8
set own_net_layer M4

set report [open $::env(REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF)] {
  if {![file exists $path]} {
    say "PLL KEEPOUT FAIL: missing input $path"
    exit 1
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set problems {}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc report {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 20} {
    say "  $text"
  }
}

# keep-out box
set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pll"} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  say "PLL KEEPOUT FAIL: expected one PLL, found [llength $plls]"
  exit 1
}
set pll [lindex $plls 0]
set pll_box [$pll getBBox]
set margin [ord::microns_to_dbu $keepout]
set zone [list [expr {[$pll_box xMin] - $margin}] [expr {[$pll_box yMin] - $margin}] [expr {[$pll_box xMax] + $margin}] [expr {[$pll_box yMax] + $margin}]]
say "keep-out [lmap value $zone {ord::dbu_to_microns $value}] um round [$pll getName]"
set free_level [[$tech findLayer $lowest_free_layer] getRoutingLevel]
set own_layer [$tech findLayer $own_net_layer]

# cells
set cells 0
foreach inst [$block getInsts] {
  if {$inst eq $pll} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $zone]} {
    incr cells
    report "cell [$inst getName] ([[$inst getMaster] getName]) in the keep-out"
  }
}

# the pll's own signal nets
set own_nets {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend own_nets [[$iterm getNet] getName]
  }
}

# wire shapes below the free layer
# a via counts by its lower layer, so a via from M4 down is not allowed either
proc via_layer {via} {
  return [$via getBottomLayer]
}

set wires 0
set own_shapes 0
set shapes_seen 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set own [expr {$name in $own_nets}]
  set found {}
  if {[$net getWire] ne "NULL"} {
    odb::dbWireShapeItr_begin $iterator [$net getWire]
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        set layer [via_layer $via]
      } else {
        set layer [odb::dbShape_getTechLayer $shape]
      }
      lappend found [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]] $layer [odb::dbShape_isVia $shape]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [via_layer $via]
      } else {
        set layer [$sbox getTechLayer]
      }
      lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $layer [$sbox isVia]
    }
  }
  foreach {box layer is_via} $found {
    incr shapes_seen
    if {![overlaps $box $zone] || [$layer getRoutingLevel] >= $free_level} {
      continue
    }
    if {$own && $layer eq $own_layer && !$is_via} {
      incr own_shapes
      continue
    }
    incr wires
    report "net $name has a [$layer getName] [expr {$is_via ? {via} : {wire}}] at [lmap value $box {ord::dbu_to_microns $value}] in the keep-out"
  }
}
say "$shapes_seen wire shapes read, $own_shapes of the PLL's own nets on $own_net_layer in the keep-out"
if {!$shapes_seen} {
  report "the layout holds no wires"
}

if {[llength $problems]} {
  say "PLL KEEPOUT FAIL: $cells cells and $wires shapes below $lowest_free_layer in the keep-out"
  exit 1
}
say "PLL KEEPOUT PASS: no cell and no shape below $lowest_free_layer within $keepout um of the PLL but its own nets on $own_net_layer"
exit 0
