proc is_exempt {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc load_libraries {libs} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
  }
  if {![info exists ::env(CORNERS)]} {
    foreach lib $libs {
      read_liberty $lib
    }
    return
  }

  # one scene a corner
  # the srams have a typical view only, which every corner reads
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(SRAM_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
  write_verilog $::env(STAGE_DIR)/$name.v
}

# constraints that match nothing
# every pattern of every query in the file must find something, so a renamed port or register fails the run
proc strict_query {query args} {
  set found [::strict_sdc_$query {*}$args]
  if {"-quiet" in $args || "-of_objects" in $args || ![llength $args]} {
    return $found
  }
  set patterns [lindex $args end]
  set options [lrange $args 0 end-1]
  if {[llength $options] && [lindex $options end] in {-filter -hsc}} {
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::strict_sdc_$query {*}$options -quiet $pattern]]} {
      error "$query $pattern matches nothing"
    }
  }
  return $found
}

proc read_sdc_strict {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_sdc_$query
    interp alias {} $query {} strict_query $query
  }
  set status [catch {read_sdc $path} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_sdc_$query $query
  }
  if {$status} {
    error "constraints $path: $message"
  }
}

# constraints of the session
# behind a built tree the port budgets count from the registers' mean clock arrival, so they are read
# again whenever the wires change their picture
proc read_constraints {} {
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_sdc_strict $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# extracted parasitics
# the extraction reaches the timer through a spef file, and the constraints follow the new arrivals
proc load_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
  read_constraints
}

# unconstrained endpoints
# asynchronous inputs are bounded by set_max_delay alone, so they may lack an input delay
proc check_constrained {report asynchronous} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set gaps 0
  set heading ""
  foreach line $lines {
    if {[string match Warning:* $line]} {
      set heading $line
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [is_exempt $name $asynchronous]} {
      continue
    }
    incr gaps
    if {$gaps <= 20} {
      puts "$heading $name"
    }
  }
  if {$gaps} {
    error "$gaps constraint gaps, see $report"
  }
}

# macros inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# supply pins of every instance on a supply net
proc check_supplies {nets args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net {*}$args
  }
}

# markers in a router or congestion report
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# utilization
# standard cells with taps, without fill and decap, plus macros, over the core
proc design_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {100.0 * $used / $core_area}]
}
