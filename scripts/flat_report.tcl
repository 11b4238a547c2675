set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT)
set figures [open $out.figures w]

proc figure {name value} {
  puts $::figures "$name $value"
}

foreach path [concat $::env(LIBS) $::env(MACRO_LIBS) $::env(TILE_NETLIST) $::env(ENGINE_NETLIST) $::env(TILE_SPEF) $::env(ENGINE_SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    figure missing $path
    close $figures
    error "missing input $path"
  }
}

# flat design, as in the flat timing check
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design engine
set tiles [get_cells -filter "ref_name == tile" *]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(ENGINE_SPEF)

# levels
# a cell below u_tile<N> belongs to tile N, every other cell to the spine
proc level {name} {
  if {[regexp {^u_tile(\d+)/} $name -> index]} {
    return tile$index
  }
  return spine
}

set tile_levels [lsort [lmap tile $tiles {level [get_full_name $tile]/}]]
figure tiles [llength $tile_levels]
set levels [concat spine $tile_levels]

# checked pins of each library cell
# a pin with a recovery or removal check is an asynchronous set or reset, a pin with only setup and hold takes data
set data_ports [dict create]
set async_ports [dict create]
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set port [[$arc_set to] name]
    switch -- [$arc_set role] {
      setup - hold {
        dict set data_ports $name $port 1
      }
      recovery - removal {
        dict set async_ports $name $port 1
      }
    }
  }
}

# launch and capture sets
# registers and the PLL launch, every checked pin captures, and the ports stand for the chip
foreach level $levels {
  set launch($level) {}
  set capture_data($level) {}
  set capture_async($level) {}
}
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name == pll" *]] {
  set name [get_full_name $cell]
  set level [level $name]
  lappend launch($level) $cell
  set launch_level($name) $level
}
set checked {}
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[dict exists $data_ports $ref] || [dict exists $async_ports $ref]} {
    lappend checked $cell
  }
}
foreach pin [get_pins -of_objects $checked] {
  set name [get_full_name $pin]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[dict exists $async_ports $ref $port]} {
    lappend capture_async([level $name]) $pin
    set capture_level($name) [list async [level $name]]
  } elseif {[dict exists $data_ports $ref $port]} {
    lappend capture_data([level $name]) $pin
    set capture_level($name) [list data [level $name]]
  }
}
foreach port [all_inputs] {
  set launch_level([get_full_name $port]) input
}
foreach port [all_outputs] {
  set capture_level([get_full_name $port]) [list data output]
}
foreach level $levels {
  figure launch_cells_$level [llength $launch($level)]
  figure data_pins_$level [llength $capture_data($level)]
  figure async_pins_$level [llength $capture_async($level)]
}

# classes
# tile to tile paths stay in the tile (same) or reach another tile (other)
proc captures {from} {
  if {[string match tile* $from]} {
    return {output spine same other}
  }
  return [concat output $::levels]
}

proc capture_pins {kind from to} {
  if {$to eq "output"} {
    return [all_outputs]
  }
  upvar #0 capture_$kind pins
  if {$to eq "same"} {
    return $pins($from)
  }
  if {$to eq "other"} {
    set others {}
    foreach level $::tile_levels {
      if {$level ne $from} {
        lappend others {*}$pins($level)
      }
    }
    return $others
  }
  return $pins($to)
}

# a path group for each class, so that each class gives up its own worst path
set classes {}
foreach from [concat input $levels] {
  set sources [expr {$from eq "input" ? [all_inputs] : $launch($from)}]
  foreach to [captures $from] {
    foreach kind {data async} {
      if {$kind eq "async" && $to eq "output"} {
        continue
      }
      set class ${kind}_${from}_to_$to
      lappend classes $class
      set sinks [capture_pins $kind $from $to]
      if {[llength $sources] && [llength $sinks]} {
        group_path -name $class -from $sources -to $sinks
      }
    }
  }
}

proc class_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[info exists ::launch_level($start)]} {
    set from $::launch_level($start)
  } elseif {[info exists ::launch_level([file dirname $start])]} {
    set from $::launch_level([file dirname $start])
  } else {
    return {}
  }
  if {![info exists ::capture_level($end)]} {
    return {}
  }
  lassign $::capture_level($end) kind to
  if {[$path check_role] in {recovery removal}} {
    set kind async
  }
  if {[string match tile* $from] && [string match tile* $to]} {
    set to [expr {$from eq $to ? "same" : "other"}]
  }
  return ${kind}_${from}_to_$to
}

# worst path of each class
# a path outside every class counts as unclassified, which the report refuses
set report [open $out.paths.rpt w]
puts $report "boundary paths by launching and capturing level, mode $mode, corner $corner"
close $report
foreach {check delay} {setup max hold min} {
  figure worst_${check}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  set worst [dict create]
  set unclassified 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set class [class_of $path]
    if {$class eq "" || $class ni $classes} {
      incr unclassified
      figure unclassified_${check}_path "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach class $classes {
    if {![dict exists $worst $class]} {
      figure ${class}_${check}_ps none
      continue
    }
    lassign [dict get $worst $class] slack start end
    figure ${class}_${check}_ps [format %.1f $slack]
    figure ${class}_${check}_from $start
    figure ${class}_${check}_to $end
  }
  figure unclassified_$check $unclassified
  set report [open $out.paths.rpt a]
  puts $report "\n$check, the worst paths of each class"
  close $report
  report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $out.paths.rpt
}

# insertion from the PLL output
# in both modes the core clock leaves the PLL at clk_out, so insertion counts from there
set clock [expr {$mode eq "func" ? "clk_core" : "clk_test"}]
set source [get_property [get_pins u_pll/clk_out] arrival_max_rise]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} {
    continue
  }
  if {$clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} {
    continue
  }
  lappend sinks [list [expr {[get_property $pin arrival_max_rise] - $source}] [get_full_name $pin] $ref]
}
if {![llength $sinks]} {
  figure missing "sinks on $clock"
  close $figures
  error "no sinks on $clock"
}
set sinks [lsort -real -index 0 $sinks]
set channel [open $out.insertion.rpt w]
puts $channel "insertion from u_pll/clk_out to each flop and SRAM on $clock, mode $mode, corner $corner (ps)"
foreach sink $sinks {
  puts $channel [format "%8.1f %s %s" {*}$sink]
}
close $channel
figure clock $clock
figure sinks [llength $sinks]
figure srams [llength [lsearch -all -index 2 $sinks fakeram*]]
figure insertion_min_ps [format %.1f [lindex $sinks 0 0]]
figure insertion_max_ps [format %.1f [lindex $sinks end 0]]
figure skew_ps [format %.1f [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
figure complete 1
close $figures
