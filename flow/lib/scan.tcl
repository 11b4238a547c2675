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

# clock domain of a flop
# the clock net is traced back through clock gates and buffers to its port
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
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
      error "clock of [$inst getName] has no driver"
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
      error "clock of [$inst getName] passes [$cell getName], which is no buffer or clock gate"
    }
  }
  error "clock of [$inst getName] is deeper than 32 cells"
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
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    dict lappend domains [clock_port $inst] $inst
  }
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
    set previous [[$block findBTerm $in_port] getNet]
    foreach inst [location_order $part $band] {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }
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
