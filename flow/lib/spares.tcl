set ::spare_plan_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] designs spares.json]

proc spare_plan {level} {
  set file [open $::spare_plan_file]
  # the plan holds only names and numbers, so mapping the json punctuation gives a tcl dict
  set plan [lindex [string map {\" "" : " " , " " [ "{" ] "}"} [read $file]] 0]
  close $file
  dict set plan level [dict get $plan levels $level]
  return $plan
}

# free row spans
# each span is {y x0 x1 orient} in dbu, with taps, placed cells, blockages and the given boxes cut out
proc spare_spans {exclusions} {
  set block [ord::get_db_block]
  set boxes $exclusions
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cut $boxes {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy1 <= [$box yMin] || $cy0 >= [$box yMax]} {
        continue
      }
      set next {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$cx1 <= $x0 || $cx0 >= $x1} {
          lappend next $piece
          continue
        }
        if {$cx0 > $x0} {
          lappend next [list $x0 $cx0]
        }
        if {$cx1 < $x1} {
          lappend next [list $cx1 $x1]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lappend spans [list [$box yMin] {*}$piece [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    }
  }
  return $spans
}

# sram and block pin edges
# a box reaching out from every macro edge that carries signal pins, over the span of those pins
proc pin_access_boxes {depth} {
  set block [ord::get_db_block]
  set depth [ord::microns_to_dbu $depth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set along [expr {$side in {west east} ? $y : $x}]
      if {[dict exists $sides $side]} {
        lassign [dict get $sides $side] low high
        dict set sides $side [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
      } else {
        dict set sides $side [list $along $along]
      }
    }
    dict for {side range} $sides {
      lassign $range low high
      set low [expr {$low - $depth}]
      set high [expr {$high + $depth}]
      switch $side {
        west {lappend boxes [list [expr {[$box xMin] - $depth}] $low [$box xMin] $high]}
        east {lappend boxes [list [$box xMax] $low [expr {[$box xMax] + $depth}] $high]}
        south {lappend boxes [list $low [expr {[$box yMin] - $depth}] $high [$box yMin]]}
        north {lappend boxes [list $low [$box yMax] $high [expr {[$box yMax] + $depth}]]}
      }
    }
  }
  return $boxes
}

# nearest free point
# the point in a span that can take a block of the given width, nearest to x y, as {distance x y}
proc nearest_span_point {spans x y width} {
  set best {}
  foreach span $spans {
    lassign $span row_y x0 x1
    if {$x1 - $x0 < $width} {
      continue
    }
    set px [expr {max($x0 + $width / 2, min($x1 - $width / 2, $x))}]
    set distance [expr {hypot($px - $x, $row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $row_y]
    }
  }
  return $best
}

# group sites
# each lattice {name pitch box} puts its points over the box (the core if empty), each moved to the nearest row
# that can take a group, and dropped where that is more than half its pitch away, outside the box, or within
# half its pitch of a site already taken; anchors come first and the lattices follow in order
# every lattice keeps a point a group's width from an anchor, because the anchor follows the placed pins: a cluster
# would otherwise lose a group whenever the pins move, and the main lattice a point, leaving a gap of up to one and
# a half pitches where cells at the edge of a narrow core lie beyond the spares' reach
proc spare_sites {spans anchors lattices width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [ord::microns_to_dbu $width]
  set sites {}
  set anchor_names {}
  foreach anchor $anchors {
    lassign $anchor name x y
    lappend anchor_names $name
    set point [nearest_span_point $spans $x $y $width]
    lappend sites [list $name [lindex $point 1] [lindex $point 2]]
  }
  foreach lattice $lattices {
    lassign $lattice name pitch box
    set pitch [ord::microns_to_dbu $pitch]
    if {![llength $box]} {
      set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    lassign $box bx0 by0 bx1 by1
    set columns [expr {int(ceil(double($bx1 - $bx0) / $pitch))}]
    set rows [expr {int(ceil(double($by1 - $by0) / $pitch))}]
    set x_step [expr {double($bx1 - $bx0) / $columns}]
    set y_step [expr {double($by1 - $by0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$bx0 + ($column + 0.5) * $x_step}]
        set y [expr {$by0 + ($row + 0.5) * $y_step}]
        set point [nearest_span_point $spans $x $y $width]
        if {$point eq {} || [lindex $point 0] > $pitch / 2} {
          continue
        }
        lassign $point distance px py
        if {$px < $bx0 || $px > $bx1 || $py < $by0 || $py > $by1} {
          continue
        }
        set crowded 0
        foreach site $sites {
          set spacing [expr {[lindex $site 0] in $anchor_names ? $width : $pitch / 2}]
          if {hypot([lindex $site 1] - $px, [lindex $site 2] - $py) < $spacing} {
            set crowded 1
          }
        }
        if {!$crowded} {
          lappend sites [list $name $px $py]
        }
      }
    }
  }
  return $sites
}

# group packing
# cells go left to right into the nearest rows, each row piece at most the given width, and the spans shrink behind them
proc pack_group {spans_name masters x y width {used {}}} {
  upvar $spans_name spans
  set width [ord::microns_to_dbu $width]
  set order [lsort -real -index 1 [lmap index [lsearch -all $spans *] {
    lassign [lindex $spans $index] row_y x0 x1
    set px [expr {max($x0, min($x1, $x))}]
    list $index [expr {abs($row_y - $y) + 0.01 * abs($px - $x)}]
  }]]
  set placed {}
  set remaining $masters
  foreach item $order {
    if {![llength $remaining]} {
      break
    }
    set index [lindex $item 0]
    lassign [lindex $spans $index] row_y x0 x1 orient site origin
    if {$row_y in $used} {
      continue
    }
    set start [expr {max($x0, min($x1 - $width, $x - $width / 2))}]
    set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
    set cursor $start
    while {[llength $remaining]} {
      set master [lindex $remaining 0]
      set end [expr {$cursor + [$master getWidth]}]
      if {$end > $x1 || $end - $start > $width} {
        break
      }
      lappend placed [list $master $cursor $row_y $orient]
      set cursor $end
      set remaining [lrange $remaining 1 end]
    }
    if {$cursor > $start} {
      set pieces {}
      if {$start > $x0} {
        lappend pieces [list $row_y $x0 $start $orient $site $origin]
      }
      if {$cursor < $x1} {
        lappend pieces [list $row_y $cursor $x1 $orient $site $origin]
      }
      set spans [lreplace $spans $index $index {*}$pieces]
      return [concat $placed [pack_group spans $remaining $x $y [ord::dbu_to_microns $width] [concat $used $row_y]]]
    }
  }
  if {[llength $remaining]} {
    error "no room for [llength $remaining] spare cells near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return $placed
}

# clock root of a domain
# the net that the port or the PLL drives, found from the first flop traced to the port
proc domain_clock_net {port} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    if {[catch {clock_port $inst} source] || $source ne $port} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while 1 {
      if {[llength [$net getBTerms]]} {
        return $net
      }
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock]} {
        return $net
      }
      set input [$cell findITerm CLK]
      if {$input eq "NULL"} {
        set input [$cell findITerm A]
      }
      set net [$input getNet]
    }
  }
  error "no flops on clock $port"
}

proc spare_inst {name master location clock_net low_net enable_net} {
  set block [ord::get_db_block]
  lassign $location x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    switch [$mterm getName] {
      CLK {$iterm connect $clock_net}
      SE {$iterm connect $enable_net}
      SI {}
      default {$iterm connect $low_net}
    }
  }
  return $inst
}

# spare groups
# every group holds the plan's mix and one tie-low cell that ties all its data inputs, outputs stay open;
# the flops are scan flops of the core domain, left open at SI so that the chains take them in
proc insert_spares {level anchors exclusions writeback_box {core_port {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set plan [spare_plan $level]
  set settings [dict get $plan level]
  set masters {}
  dict for {kind name} [dict get $plan masters] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    dict set masters $kind $master
  }
  if {$core_port eq {}} {
    set core_port [dict get $settings core_clock]
  }
  set core_net [domain_clock_net $core_port]
  set ring_net [domain_clock_net [dict get $settings ring_clock]]
  set enable_net [[$block findBTerm scan_en] getNet]

  set spans [spare_spans $exclusions]
  set clusters [dict get $settings clusters]
  set lattices {}
  if {[llength $writeback_box] && [dict exists $clusters writeback]} {
    lappend lattices [list writeback [dict get $clusters writeback pitch_um] $writeback_box]
  }
  lappend lattices [list lattice [dict get $settings pitch_um] {}]
  set sites [spare_sites $spans $anchors $lattices 5.0]

  # core spare flops
  # the chain bound leaves room for a few, spread along the writeback groups from south to north
  set flop_sites {}
  if {[dict exists $clusters writeback flops]} {
    set writeback [lsort -integer -index 1 [lmap index [lsearch -all -index 0 $sites writeback] {
      list $index [lindex $sites $index 2]
    }]]
    set flops [dict get $clusters writeback flops]
    if {[llength $writeback] < $flops} {
      error "[llength $writeback] writeback groups for $flops spare flops"
    }
    for {set flop 0} {$flop < $flops} {incr flop} {
      set position [expr {$flops > 1 ? int(round(double($flop) * ([llength $writeback] - 1) / ($flops - 1))) : 0}]
      lappend flop_sites [lindex $writeback $position 0]
    }
  }

  set counts {}
  set number 0
  foreach site $sites {
    lassign $site name x y
    set mix [dict get $plan group]
    set extras {}
    if {$name ne "lattice"} {
      set extras [dict get $clusters $name extra]
      dict incr counts $name
    }
    if {$number in $flop_sites} {
      dict incr mix ff
    }
    dict for {kind count} $extras {
      dict incr mix $kind $count
    }

    set group [format spare_g%02d $number]
    set cells [list [list tie [dict get $masters tie]]]
    dict for {kind count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind$index [dict get $masters $kind]]
      }
    }
    set syncs {}
    if {$name ne "lattice" && [dict exists $clusters $name syncs]} {
      foreach direction [dict get $clusters $name syncs] {
        lappend syncs [list $direction [dict get $masters sync]]
      }
    }
    set group_masters [lmap cell $cells {lindex $cell 1}]
    foreach sync $syncs {
      lappend group_masters [lindex $sync 1] [lindex $sync 1]
    }
    set locations [pack_group spans $group_masters $x $y 5.0]

    set low_net [odb::dbNet_create $block ${group}_low]
    set index 0
    foreach cell $cells {
      lassign $cell suffix master
      set clock [expr {[string match rff* $suffix] ? $ring_net : $core_net}]
      set inst [spare_inst ${group}_$suffix $master [lrange [lindex $locations $index] 1 3] $clock $low_net $enable_net]
      if {$suffix eq "tie"} {
        [$inst findITerm L] connect $low_net
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr index
    }

    # spare synchronizers
    # two plain stages in one domain, input tied, kept off the chains like every synchronizer
    foreach sync $syncs {
      lassign $sync direction master
      set clock [expr {$direction eq "c2r" ? $ring_net : $core_net}]
      set first [spare_inst spare_sync_${direction}_stage1 $master [lrange [lindex $locations $index] 1 3] $clock $low_net $enable_net]
      incr index
      set second [spare_inst spare_sync_${direction}_stage2 $master [lrange [lindex $locations $index] 1 3] $clock $low_net $enable_net]
      incr index
      set link [odb::dbNet_create $block spare_sync_${direction}_link]
      [$second findITerm D] disconnect
      [$second findITerm D] connect $link
      [$first findITerm QN] connect $link
    }
    $low_net setDoNotTouch 1
    incr number
  }

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  set total 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr total
    }
  }
  puts "spares: $number groups, $total cells, clusters $counts"
  if {[dict get $settings groups] != $number} {
    error "the plan counts [dict get $settings groups] spare groups at this level, the floorplan holds $number"
  }
  return $number
}
