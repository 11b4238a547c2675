source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M5-M6

# base layers
# every cell's master, place and orientation by database id, compared again before anything is written
proc base_layers {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set base_cells [base_layers $block]
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getId] [$net getName]
}

# edits
# only spares change name, and only pins change nets; every net that loses or gains a pin is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getId] $net
  }
}

# spares are held with dont_touch against repair, so each edit lifts it for the one pin and sets it again
proc with_touch {inst net script} {
  set held [list [$inst isDoNotTouch] [expr {$net ne "NULL" && [$net isDoNotTouch]}]]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch [lindex $held 0]
  if {$net ne "NULL"} {
    $net setDoNotTouch [lindex $held 1]
  }
}

# the database keeps bus brackets in instance names escaped, as the netlist reader left them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# only drive makes nets, so a base net that is not found stops the stage rather than float
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc take_spare {spare name} {
  set inst [find_inst $spare]
  if {![string match spare_* [$inst getName]]} {
    error "$spare is not a free spare"
  }
  if {[[ord::get_db_block] findInst [db_name $name]] ne "NULL"} {
    error "instance $name exists already"
  }
  $inst rename [db_name $name]
  incr ::spares_taken
}

# an output keeps its net where it has one (a flop's scan link), which then takes the patch's name
proc drive {name pin net_name} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {[$net getName] ne $net_name} {
      if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
        error "net $net_name exists already"
      }
      $net rename $net_name
    }
    touch $net
    return
  }
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
    error "net $net_name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  with_touch $inst NULL {
    $iterm connect $net
  }
  touch $net
}

proc attach {name pin net_name} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  touch $old
  with_touch $inst $old {
    $iterm disconnect
  }
  with_touch $inst $net {
    $iterm connect $net
  }
  touch $net
}

proc expect_clock {name port} {
  set found [clock_port [find_inst $name]]
  if {$found ne $port} {
    error "$name is clocked from $found, not $port"
  }
}

set spares_taken 0
global_route -start_incremental
source $::env(EDITS)
puts "metal eco: $spares_taken spares taken, [dict size $touched] nets touched"

# the touched nets lose their wires, and the router draws them anew beside the others
set destroyed 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]

# nothing in the base layers may have moved
set moved 0
dict for {id cell} [base_layers $block] {
  if {![dict exists $base_cells $id] || [dict get $base_cells $id] ne $cell} {
    incr moved
  }
}
if {$moved || [dict size $base_cells] != [llength [$block getInsts]]} {
  error "$moved cells differ from the base, which has [dict size $base_cells] cells against [llength [$block getInsts]]"
}

# renamed nets, for the count of rerouted nets
set channel [open $reports/metal_eco_renamed.txt w]
foreach net [$block getNets] {
  set id [$net getId]
  if {[dict exists $base_nets $id] && [dict get $base_nets $id] ne [$net getName]} {
    puts $channel "[dict get $base_nets $id] [$net getName]"
  }
}
close $channel

save_stage final
check_supplies {VDD VSS}

# timing on extracted wires
load_extracted_parasitics $::env(STAGE_DIR)/final.spef
report_scene_slack $reports/metal_eco_slack.rpt
foreach {name from through to} $::env(ECO_PATHS) {
  set options {}
  if {$from ne "-"} {
    lappend options -from [get_pins $from]
  }
  if {$through ne "-"} {
    lappend options -through [get_pins $through]
  }
  if {$to ne "-"} {
    lappend options -to [get_pins $to]
  }
  set path $reports/metal_eco_path_$name.rpt
  file delete $path
  foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max {*}$options -fields {slew cap fanout} -digits 1 >> $path
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_eco_electrical.rpt
read_constraints

set channel [open $reports/metal_eco_summary.rpt w]
puts $channel "spares taken         $spares_taken"
puts $channel "nets touched         [dict size $touched]"
puts $channel "wires destroyed      $destroyed"
puts $channel "router violations    [count_markers $reports/metal_eco_drc.rpt]"
puts $channel "antenna violations   $antennas"
puts $channel [format "setup                %.1f ps" [sta::worst_slack -max]]
puts $channel [format "hold                 %.1f ps" [sta::worst_slack -min]]
close $channel
