proc scene_names {} {
  if {[info exists ::env(CORNERS)]} {
    return $::env(CORNERS)
  }
  return {}
}

proc arrival_options {scene} {
  if {$scene eq ""} {
    return {}
  }
  return [list -scene $scene]
}

# clock sinks
# rising-edge register clock pins, without macros and clock gates, as the port budgets count them
proc clock_sinks {clock} {
  set sinks {}
  set block [ord::get_db_block]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# mean of the early and late rise arrival at a clock pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival {*}[arrival_options $scene] -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# registers on port paths
# data ports only, so the clock and reset ports are left out
proc port_registers {skip_ports} {
  set registers {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in $skip_ports} {
      continue
    }
    foreach cell [all_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [all_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

# arrival table of every sink, scene by scene
# returns {scene {pin arrival}}
proc sink_arrivals {clock sinks} {
  set table {}
  set scenes [scene_names]
  if {![llength $scenes]} {
    set scenes {""}
  }
  foreach scene $scenes {
    set arrivals {}
    foreach pin $sinks {
      set arrival [clock_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
    dict set table $scene $arrivals
  }
  return $table
}

# port register offsets
# writes every clock's mean, spread and port register offsets, and returns the largest offset in ps
proc report_port_offsets {path clocks skip_ports} {
  set channel [open $path w]
  set port_cells [port_registers $skip_ports]
  set worst 0.0
  foreach clock $clocks {
    set sinks [clock_sinks $clock]
    set table [sink_arrivals $clock $sinks]
    dict for {scene arrivals} $table {
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "%s %s: %d sinks, mean %.1f, min %.1f, max %.1f ps" $clock $scene [llength $values] \
        $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      set offsets {}
      dict for {pin arrival} $arrivals {
        if {[file dirname $pin] in $port_cells} {
          lappend offsets [list [expr {$arrival - $mean}] $pin]
        }
      }
      set offsets [lsort -real -index 0 $offsets]
      if {[llength $offsets]} {
        set low [lindex $offsets 0]
        set high [lindex $offsets end]
        puts $channel [format "  %d port registers, offset %+.1f (%s) to %+.1f (%s) ps" [llength $offsets] \
          {*}$low {*}$high]
        set worst [expr {max($worst, abs([lindex $low 0]), abs([lindex $high 0]))}]
      }
    }
  }
  puts $channel [format "largest port register offset %.1f ps" $worst]
  close $channel
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# sram clock gates
# each SRAM's clock pin is driven by the clock gate of its wrapper alone
proc sram_clock_gates {pin_name} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no net on $pin_name"
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] $pin_name is not driven by a clock gate"
    }
    set sinks [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {[llength $sinks] != 1} {
      error "the clock gate of [$inst getName] drives [llength $sinks] pins"
    }
    lappend gates [$driver getInst] $iterm
  }
  return $gates
}

# each gate is placed in the row beside its SRAM's clock pin, outside the macro's halo
proc place_sram_gates {gates master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set placed {}
  foreach {gate iterm} $gates {
    set macro_box [[$iterm getInst] getBBox]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gap [ord::microns_to_dbu 2.5]
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [lindex [$row getOrigin] 1]
      set site [[$row getSite] getWidth]
      if {$west} {
        set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
      } else {
        set x [expr {[$macro_box xMax] + $gap}]
      }
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site + ($west ? 0 : $site)}]
      if {$x < [$row_box xMin] || $x + [$master getWidth] > [$row_box xMax]} {
        continue
      }
      set distance [expr {abs($row_y + [$row_box dy] / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y [$row getOrient]]
      }
    }
    if {$best eq ""} {
      error "no row beside [[$iterm getInst] getName] for its clock gate"
    }
    lassign $best distance x y orient
    $gate swapMaster $master
    $gate setLocation $x $y
    $gate setOrient $orient
    $gate setPlacementStatus PLACED
    lappend placed $gate
  }
  puts "sram clock gates: [llength $placed] placed beside their SRAM clock pins as $master_name"
  return $placed
}

# the tree builder would balance each gate as a sink of the register tree, so the gates' clock inputs
# are taken off before it runs and joined to the tree after
proc detach_gate_clocks {gates pin_name} {
  set detached {}
  foreach {gate iterm} $gates {
    set clock_pin [$gate findITerm $pin_name]
    lappend detached $clock_pin [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
  return $detached
}

# free-running leaf
# a net that drives register clock pins and reaches the root through buffers alone
proc free_leaf {net root} {
  set driven 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set driven 1
      break
    }
  }
  if {!$driven} {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# gate clock taps
# each detached gate is fed by a buffer of its own, which stands beside the driver of a tree net and carries the
# long wire to the gate, so the tree net sees one pin more and the registers below it keep their arrival
# the tree net is taken among the input nets of the three nearest free-running leaf buffers and up to seven
# levels above them, where the SRAM's clock pin arrives nearest the mean arrival at the clock's registers in the
# first scene, because the gate and its SRAM load add about a leaf buffer and a half
# the buffer's size is chosen with the net, which splits the tree's steps of 20 to 30 ps
proc hang_gate_clocks {detached clock master_names} {
  set block [ord::get_db_block]
  set masters [lmap name $master_names {[ord::get_db] findMaster $name}]
  set master [lindex $masters 0]
  set scene [lindex [concat [scene_names] {""}] 0]
  set arrivals [dict values [dict get [sink_arrivals $clock [clock_sinks $clock]] $scene]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "gate clock taps: mean register arrival %.1f ps on %s" $mean $clock]

  set leaves {}
  foreach {iterm root} $detached {
    if {![dict exists $leaves $root]} {
      set found {}
      foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver ne "" && [free_leaf $net $root]} {
          lappend found $driver
        }
      }
      dict set leaves $root $found
    }

    # candidate nets
    set gate [$iterm getInst]
    lassign [$gate getLocation] x y
    set nearest [lsort -integer -index 0 [lmap driver [dict get $leaves $root] {
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver
    }]]
    if {![llength $nearest]} {
      error "no free-running leaf of $root for [$gate getName]"
    }
    set candidates {}
    foreach pair [lrange $nearest 0 2] {
      set net [[[[lindex $pair 1] getInst] findITerm A] getNet]
      for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        if {$net ni $candidates} {
          lappend candidates $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }

    # the gate's own buffer
    set name "clkbuf_gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set feed [odb::dbNet_create $block "${name}_net"]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $iterm connect $feed

    # arrival at the SRAM pin from each candidate
    set sram_pin ""
    foreach other [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$other isInputSignal]} {
        set sram_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    set best ""
    foreach net $candidates {
      lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
      $buffer setLocation $driver_x $driver_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      foreach size $masters {
        $buffer swapMaster $size
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $sram_pin] $clock $scene]
        if {$arrival eq ""} {
          continue
        }
        set error [expr {abs($arrival - $mean)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $arrival $driver_x $driver_y $size]
        }
      }
      [$buffer findITerm A] disconnect
    }
    if {$best eq ""} {
      error "no tap of the tree clocks [$gate getName]"
    }
    lassign $best error net arrival driver_x driver_y size
    $buffer swapMaster $size
    $buffer setLocation $driver_x $driver_y
    [$buffer findITerm A] connect $net
    puts [format "gate clock %s from %s by %s, %d candidates, SRAM pin at %.1f ps (%+.1f from the mean)" [$gate getName] \
      [$net getName] [$size getName] [llength $candidates] $arrival [expr {$arrival - $mean}]]
  }
  global_connect
  estimate_parasitics -placement
}

# worst setup and hold, scene by scene
proc report_scene_slack {path} {
  set channel [open $path w]
  puts $channel "worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  close $channel
  foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1 >> $path
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1 >> $path
  }
  report_tns -digits 1 >> $path
  report_worst_slack -max -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
}
