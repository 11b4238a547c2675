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

# sram clock pins
# the tree builder gives macros a tree of their own, so their clock pins are taken off before it runs
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
  return $detached
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# macro clock buffers
# each detached pin gets a buffer of its own beside it, fed from the input of the nearest free-running leaf
# buffer, so the macro is clocked at the level of the registers around it
proc hang_macro_clocks {detached master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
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

    # place beside the pin, outside the macro
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 1.0]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set x [expr {[$macro_box xMin] - $step}]
    } else {
      set x [expr {[$macro_box xMax] + $step}]
    }

    set best ""
    set best_distance 0
    foreach driver [dict get $leaves $root] {
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no free-running leaf of $root for [$macro getName]"
    }
    set source [[[$best getInst] findITerm A] getNet]
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s from %s, beside leaf %s %.1f um away" [$macro getName] [$source getName] \
      [[$best getInst] getName] [ord::dbu_to_microns $best_distance]]
  }
  global_connect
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
