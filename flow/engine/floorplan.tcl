source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# macros by query
set tiles {}
set plls {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    tile {lappend tiles $inst}
    pll {lappend plls $inst}
  }
}
if {[llength $tiles] != 4 || [llength $plls] != 1} {
  error "expected four tiles and one PLL, found [llength $tiles] and [llength $plls]"
}
set pll [lindex $plls 0]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [dbu [$tile_master getWidth]]
set tile_height [dbu [$tile_master getHeight]]
set pll_height [dbu [[$pll getMaster] getHeight]]

# grids
set site_width 0.054
set row_height 0.27
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# outline
# the spine width is set by its north-south wiring and the strip by the PLL with its keep-out
set spine_width [snap_up 36.0 $site_width]
# rows stop short of macro edges so that the edge pins stay reachable
set row_halo 2.16
set keepout 5.0
set channel 8.64
set strip_height [snap_up [expr {2 * $keepout + $pll_height + $row_halo}] $row_height]
set west_edge [snap_up $tile_width $site_width]
set east_column [expr {$west_edge + $spine_width}]
set die_width [snap_up [expr {$east_column + $tile_width}] $site_width]
set north_row [expr {$strip_height + $tile_height + $channel}]
set die_height [snap_up [expr {$north_row + $tile_height}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "die %.3f x %.3f, tile %.3f x %.3f, spine %.3f, channel %.3f, strip %.3f" $die_width $die_height $tile_width $tile_height $spine_width $channel $strip_height]

# macro origins
# a macro goes on the row and site grid, at the first row from its slot towards the given side where every signal pin lies on its layer's tracks
proc on_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    lassign [$iterm getAvgXY] found x y
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set position $y
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set position $x
    }
    if {($position - $origin) % $step} {
      return 0
    }
  }
  return 1
}

proc place_on_grid {inst x y orient direction} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  for {set shift 0} {$shift < 16} {incr shift} {
    set candidate [expr {$y + $direction * $shift * $::row_height}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $candidate] -orientation $orient -exact
    if {[on_tracks $inst]} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row near $y puts the pins of [$inst getName] on their tracks"
}

# tiles
# the master has its pins on the west edge and its clock at the south-west corner, so every copy turns those to the die centre
# each copy may move towards the channel by less than the common period of rows and tracks
array set tile_slot [list \
  0 [list 0 $north_row MY -1] \
  1 [list $east_column $north_row R0 -1] \
  2 [list 0 $strip_height R180 1] \
  3 [list $east_column $strip_height MX 1]]
foreach inst $tiles {
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    error "tile [$inst getName] has no number"
  }
  place_on_grid $inst {*}$tile_slot($number)
}

# pll
# placed inside its keep-out at the south-west corner, pins facing the strip
place_on_grid $pll [snap_up $keepout $site_width] [snap_up $keepout $row_height] R0 1

foreach inst [concat $tiles $pll] {
  set box [$inst getBBox]
  puts [format "%-8s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}
set placed_channel [dbu [expr {[[[$block findInst u_tile1] getBBox] yMin] - [[[$block findInst u_tile3] getBBox] yMax]}]]
puts [format "channel between the tiles of a pair %.3f" $placed_channel]
if {$placed_channel < 0 || $placed_channel > 12.0} {
  error "the channel between the tiles of a pair is $placed_channel um, outside 0 to 12 um"
}

# pll keep-out
set pll_box [$pll getBBox]
set keep_x0 [expr {[dbu [$pll_box xMin]] - $keepout}]
set keep_y0 [expr {[dbu [$pll_box yMin]] - $keepout}]
set keep_x1 [expr {[dbu [$pll_box xMax]] + $keepout}]
set keep_y1 [expr {[dbu [$pll_box yMax]] + $keepout}]
odb::dbBlockage_create $block [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]

# routing below M8 is blocked in the ring round the PLL, and its own nets leave the east pins on M4 through gaps that end at those pins
set tech [ord::get_db_tech]
set ring [list \
  [list $keep_x0 $keep_y0 [dbu [$pll_box xMin]] $keep_y1] \
  [list [dbu [$pll_box xMin]] $keep_y0 [dbu [$pll_box xMax]] [dbu [$pll_box yMin]]] \
  [list [dbu [$pll_box xMin]] [dbu [$pll_box yMax]] [dbu [$pll_box xMax]] $keep_y1] \
  [list [dbu [$pll_box xMax]] $keep_y0 $keep_x1 $keep_y1]]
foreach level {1 2 3 5 6 7} {
  set layer [$tech findLayer M$level]
  foreach box $ring {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [um $x0] [um $y0] [um $x1] [um $y1]
  }
}

# each gap spans the pin's track and one track either side, so the router can reach the pin on M4 alone
set m4 [$tech findLayer M4]
set m4_clearance [expr {[dbu [$m4 getPitch]] + [dbu [$m4 getWidth]] / 2.0 + [dbu [$m4 getSpacing]]}]
set gaps {}
foreach term [[$pll getMaster] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getBox]
  set pin_y [dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lappend gaps [expr {[dbu [$pll_box yMin]] + $pin_y}]
}
set y0 $keep_y0
foreach center [lsort -real $gaps] {
  odb::dbObstruction_create $block $m4 [um [dbu [$pll_box xMax]]] [um $y0] [um $keep_x1] [um [expr {$center - $m4_clearance}]]
  set y0 [expr {$center + $m4_clearance}]
}
odb::dbObstruction_create $block $m4 [um [dbu [$pll_box xMax]]] [um $y0] [um $keep_x1] [um $keep_y1]
foreach box [lrange $ring 0 2] {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $m4 [um $x0] [um $y0] [um $x1] [um $y1]
}

# rows
# cells go only in the spine and in the south strip east of the keep-out
set regions [list \
  [list $keep_x1 0 $die_width [expr {$strip_height - $row_halo}]] \
  [list [expr {$west_edge + $row_halo}] 0 [expr {$east_column - $row_halo}] $die_height]]
set site [[lindex [$block getRows] 0] getSite]
set row_starts {}
foreach row [$block getRows] {
  lappend row_starts [list [dbu [lindex [$row getOrigin] 1]] [$row getOrient]]
  odb::dbRow_destroy $row
}
set index 0
foreach start $row_starts {
  lassign $start row_y0 orient
  set row_y1 [expr {$row_y0 + $row_height}]
  set spans {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$row_y0 >= $y0 - 1e-6 && $row_y1 <= $y1 + 1e-6} {
      lappend spans [list [snap_up $x0 $site_width] [expr {floor($x1 / $site_width + 1e-9) * $site_width}]]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1] + 1e-6} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span x0 x1
    set sites [expr {round(($x1 - $x0) / $site_width)}]
    odb::dbRow_create $block ROW_$index $site [um $x0] [um $row_y0] $orient HORIZONTAL $sites [um $site_width]
    incr index
  }
}
puts "rows: $index"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# scan flops
# synchronizer stages and the core-run flip-flop stay plain, because a scan mux would add to their settling path
swap_scan_flops scan_en $::env(SCAN_EXEMPT)

# spares
# fixed ahead of placement, off the tiles' pin edges, with a denser group at the ring head between tile 0's ring pins and the north edge
source $::flow_dir/lib/spares.tcl
set ring_y 0
set ring_pins 0
foreach iterm [[$block findInst u_tile0] getITerms] {
  if {[string match ring_* [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] found x y
    set ring_y [expr {$ring_y + $y}]
    incr ring_pins
  }
}
set ring_anchor [list ring [um [expr {$west_edge + $spine_width / 2}]] [expr {$ring_y / $ring_pins}]]
# until the output buffers are placed the PLL output net is also the axis_clk port's, so the core flops trace to that port
insert_spares engine [list $ring_anchor] [pin_access_boxes 6.0] {} axis_clk

check_macros
save_stage 2_floorplan
