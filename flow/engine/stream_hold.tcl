proc stream_input_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && ([string match {s_axis_t*} $name] || $name eq "m_axis_tready")} {
      lappend ports $name
    }
  }
  return $ports
}

# first fork
# the loads of the first net past the pin buffer that drives anything but a lone buffer, for every stream input the
# skid mux or the first gate of the valid or ready logic
proc stream_fork_loads {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      return $loads
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# worst hold slack of each register that a port reaches, over all four scenes
proc stream_end_slacks {port} {
  set slacks [dict create]
  foreach scene {ss ff shift_ss shift_ff} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scene $scene -group_path_count 10000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
      }
    }
  }
  return $slacks
}

# shared padding is judged at the port's least needy register, branch padding at its own register
proc stream_site_slack {site} {
  set slacks [stream_end_slacks [dict get $site port]]
  if {[dict get $site kind] eq "shared"} {
    return [tcl::mathfunc::max {*}[dict values $slacks]]
  }
  return [dict get $slacks [dict get $site end]]
}

# padding
# a pass puts one buffer ahead of the loads of every site under the margin, and once all are met the last buffer
# of each site is swapped for the quickest size that still meets it
proc pad_stream_sites {sites margin refresh} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  # SLVT, whose delay at SS is about 1.6 times that at FF, so each picosecond of hold costs the least setup
  set sizes {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  set last [dict create]
  for {set pass 0} {$pass < 16} {incr pass} {
    eval $refresh
    set added 0
    dict for {key site} $sites {
      if {[stream_site_slack $site] >= $margin} {
        continue
      }
      set loads [dict get $site loads]
      lassign [[lindex $loads 0] getAvgXY] found x y
      set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name stream_hold -net_name stream_hold_net]
      dict set last $key [$block findInst [get_full_name $buffer]]
      dict set sites $key count [expr {[dict get $site count] + 1}]
      incr added
    }
    if {!$added} {
      break
    }
  }
  if {$added} {
    error "stream input hold padding still short after $pass passes"
  }

  set trimmed [dict keys $last]
  foreach size [lrange $sizes 1 end] {
    if {![llength $trimmed]} {
      break
    }
    set previous [[[dict get $last [lindex $trimmed 0]] getMaster] getName]
    foreach key $trimmed {
      [dict get $last $key] swapMaster [$db findMaster $size]
    }
    eval $refresh
    set kept {}
    foreach key $trimmed {
      if {[stream_site_slack [dict get $sites $key]] < $margin} {
        [dict get $last $key] swapMaster [$db findMaster $previous]
      } else {
        lappend kept $key
      }
    }
    set trimmed $kept
  }
  eval $refresh
  return $sites
}

# stream input hold
# shared padding between the pin buffer and the first fork brings each port's least needy register to the margin,
# and every register still short of it is padded on its own branch, just ahead of its data pin
proc pad_stream_inputs {margin refresh report} {
  eval $refresh
  set block [ord::get_db_block]
  set ports [stream_input_ports]
  set before [dict create]
  set sites [dict create]
  foreach port $ports {
    dict set before $port [stream_end_slacks $port]
    dict set sites $port [dict create port $port kind shared loads [stream_fork_loads $port] count 0]
  }
  set sites [pad_stream_sites $sites $margin $refresh]

  set branches [dict create]
  foreach port $ports {
    dict for {end slack} [stream_end_slacks $port] {
      if {$slack >= $margin} {
        continue
      }
      set split [string last / $end]
      set iterm [[$block findInst [string range $end 0 $split-1]] findITerm [string range $end $split+1 end]]
      dict set branches $port:$end [dict create port $port kind branch end $end loads [list $iterm] count 0]
    }
  }
  if {[dict size $branches]} {
    set branches [pad_stream_sites $branches $margin $refresh]
  }

  set out [open $report w]
  puts $out [format "%-18s %10s %10s %7s %7s" port before_ps after_ps shared branch]
  set shared_total 0
  set branch_total 0
  foreach port $ports {
    set shared [dict get $sites $port count]
    set branch 0
    dict for {key site} $branches {
      if {[dict get $site port] eq $port} {
        incr branch [dict get $site count]
      }
    }
    incr shared_total $shared
    incr branch_total $branch
    puts $out [format "%-18s %10.1f %10.1f %7d %7d" $port [tcl::mathfunc::min {*}[dict values [dict get $before $port]]] \
      [tcl::mathfunc::min {*}[dict values [stream_end_slacks $port]]] $shared $branch]
  }
  puts $out "stream input hold: [llength $ports] inputs padded to $margin ps, $shared_total buffers ahead of the first fork, $branch_total on branches"
  close $out
}

# stream input cones
# every cell from a stream input's pin buffer to its registers' data pins, and the nets that these cells drive
# the pin buffer itself is held since placement
proc stream_cones {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach port [stream_input_ports] {
    set pin_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    foreach cell [get_fanout -from [get_ports $port] -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      if {$inst ne $pin_buffer} {
        lappend cells [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $nets]]
}

proc hold_stream_cones {} {
  lassign [stream_cones] cells nets
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  puts "stream input cones: [llength $cells] cells and [llength $nets] nets held"
}

proc release_stream_cones {} {
  lassign [stream_cones] cells nets
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
}

# worst hold slack of the stream inputs, and of the paths that start anywhere else
proc stream_hold_slack {} {
  set worst ""
  foreach scene {ss ff shift_ss shift_ff} {
    foreach path [find_timing_paths -from [get_ports [stream_input_ports]] -path_delay min -scene $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc other_hold_slack {} {
  set ports [stream_input_ports]
  set worst ""
  foreach scene {ss ff shift_ss shift_ff} {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 2000 -endpoint_path_count 3 -sort_by_slack] {
      if {[get_full_name [get_property $path startpoint]] in $ports} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      break
    }
  }
  return $worst
}
