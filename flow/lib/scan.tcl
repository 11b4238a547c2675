proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavor]} {
    return SDFHx${size}_ASAP7_75t_$flavor
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavor]} {
    return SDFLx${size}_ASAP7_75t_$flavor
  }
  return ""
}

# flop swap
# every flop takes its scan twin, scan enable joins the port net and scan in is left for stitching
proc swap_scan_flops {enable_port exempt} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set twin [scan_twin [$master getName]]
    if {[is_exempt $name $exempt]} {
      lappend kept $name
      continue
    }
    if {$twin eq ""} {
      if {![string match ICG* [$master getName]]} {
        error "flop $name ([$master getName]) has no scan twin"
      }
      continue
    }
    # the twin has more pins, so the flop is made anew under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer stages kept"
  return $swapped
}

# clock domain of a flop or a block pin
# the clock net is traced back through clock gates and buffers to its port
proc clock_port {inst} {
  return [clock_source [$inst findITerm CLK] [$inst getName]]
}

proc clock_source {iterm name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock of $name is not connected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock of $name has no driver"
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }

    # the core clock leaves the PLL, whose bypass passes the scan clock from its reference pin
    if {$iterm eq "NULL" && [[$cell getMaster] isBlock]} {
      set iterm [$cell findITerm clk_ref]
    }
    if {$iterm eq "NULL"} {
      error "clock of $name passes [$cell getName], which is no buffer or clock gate"
    }
  }
  error "clock of $name is deeper than 32 cells"
}

# flops still open at the scan input, by clock domain
proc open_scan_flops {block} {
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    dict lappend domains [clock_port $inst] $inst
  }
  return $domains
}

proc location_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# flops joined in the given order, scan input to inverted output, behind the net given
proc link_flops {block flops previous} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }
  return $previous
}

proc buffer_output {block name driver_net port_net master location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $port_net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# chain stitching by location
# each chain is {scan_in port, scan_out port, clock port, share of that domain}, so a domain can feed several chains
proc stitch_scan_chains {chains band buffer} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band]
  set domains [open_scan_flops $block]
  set taken {}
  foreach chain $chains {
    lassign $chain in_port out_port clock share
    if {![dict exists $domains $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [dict get $domains $clock]
    set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 1]}]]
    set before [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0.0}]
    dict set taken $clock [expr {$before + $share}]
    set first [expr {int(round($before * [llength $flops]))}]
    set last [expr {int(round(($before + $share) * [llength $flops])) - 1}]
    set part [lmap item [lrange $sorted $first $last] {lindex $item 0}]
    set previous [link_flops $block [location_order $part $band] [[$block findBTerm $in_port] getNet]]
    set port_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    # no brackets in the name, which parasitics files would read as a bus index
    buffer_output $block "[string map {[ _ ] {}} $out_port]_buffer" $previous $port_net $buffer [[lindex $part end] getLocation]
    puts "scan chain $in_port to $out_port: [llength $part] flops on $clock"
  }
  global_connect
  dict for {clock flops} $domains {
    if {![dict exists $taken $clock] || abs([dict get $taken $clock] - 1.0) > 1e-6} {
      error "flops on $clock are not all on chains"
    }
  }
}

# chain splicing
# each segment is {block scan output, block clock pin, scan_out port, flops}: the open flops of the block clock's domain
# nearest the block pin go between that pin and the port, in place of the wire and buffers that joined them
proc splice_scan_segments {segments band buffer} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band]
  set domains [open_scan_flops $block]
  foreach segment $segments {
    lassign $segment out_pin clock_pin out_port size
    set start [block_pin $block $out_pin]
    set clock [clock_source [block_pin $block $clock_pin] $clock_pin]
    if {![dict exists $domains $clock]} {
      error "no open scan flops on clock $clock for $out_pin"
    }

    # old connection
    # only buffers may stand between the block pin and the port, and nothing else may load that path
    set start_net [$start getNet]
    set port_net [[$block findBTerm $out_port] getNet]
    set old {}
    set net $port_net
    while {$net ne $start_net} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL" || [[$driver getMaster] isBlock]} {
        error "$out_port is not driven from $out_pin through buffers alone"
      }
      lappend old $driver
      set net [[$driver findITerm A] getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "[$net getName] between $out_pin and $out_port has other loads"
      }
    }
    if {[llength $old]} {
      set location [[lindex $old 0] getLocation]
      set between [lmap inst [lrange $old 0 end-1] {[$inst findITerm A] getNet}]
      foreach inst $old {
        odb::dbInst_destroy $inst
      }
      foreach net $between {
        odb::dbNet_destroy $net
      }
    } else {
      # the pin drove the port net itself, so it takes a net of its own
      if {[llength [$port_net getITerms]] != 1} {
        error "[$port_net getName] between $out_pin and $out_port has other loads"
      }
      $start disconnect
      set start_net [odb::dbNet_create $block "[string map {[ _ ] {} / _} $out_pin]_scan"]
      $start connect $start_net
      set location {}
    }

    # nearest open flops
    # taken by distance to the pin, then ordered by rows, and turned round if that brings the first flop nearer the pin
    lassign [$start getAvgXY] found pin_x pin_y
    if {!$found} {
      error "$out_pin has no shape to measure from"
    }
    set ranked [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {
      lassign [$inst getLocation] x y
      list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }]]
    if {[llength $ranked] < $size} {
      error "only [llength $ranked] open scan flops left on $clock for $out_pin"
    }
    set part [lmap item [lrange $ranked 0 [expr {$size - 1}]] {lindex $item 0}]
    dict set domains $clock [lmap item [lrange $ranked $size end] {lindex $item 0}]
    set ordered [location_order $part $band]
    lassign [[lindex $ordered 0] getLocation] first_x first_y
    lassign [[lindex $ordered end] getLocation] last_x last_y
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
      set ordered [lreverse $ordered]
    }

    set previous [link_flops $block $ordered $start_net]
    if {$location eq {}} {
      set location [[lindex $ordered end] getLocation]
    }
    buffer_output $block "[string map {[ _ ] {}} $out_port]_buffer" $previous $port_net $buffer $location

    # extent of the segment
    set xs [lmap inst $part {lindex [$inst getLocation] 0}]
    set ys [lmap inst $part {lindex [$inst getLocation] 1}]
    lassign [[lindex $ordered 0] getLocation] first_x first_y
    puts [format "scan segment %s to %s: %d flops on %s, x %.1f to %.1f um, y %.1f to %.1f um, first flop %.1f um from the pin at (%.1f, %.1f) um" \
      $out_pin $out_port $size $clock \
      [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] \
      [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] \
      [ord::dbu_to_microns [expr {abs($first_x - $pin_x) + abs($first_y - $pin_y)}]] \
      [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  }
  global_connect
}

proc block_pin {block name} {
  set split [string first / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL" || [$inst findITerm [string range $name [expr {$split + 1}] end]] eq "NULL"} {
    error "no block pin $name"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}
