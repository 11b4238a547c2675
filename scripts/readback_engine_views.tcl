set corner $::env(CORNER)
set work $::env(WORK_DIR)
set tolerance $::env(TOLERANCE_PS)
set report [open $::env(REPORT) w]
file mkdir $work

proc say {line} {
  puts $::report $line
  puts $line
}

proc stop {message} {
  say "  $message"
  say "ENGINE VIEWS $::corner FAIL: $message"
  close $::report
  exit 1
}

foreach path [concat $::env(LIBS) $::env(VIEW_LIB) $::env(VIEW_LEF) $::env(BUDGETS) $::env(NETLIST) $::env(SIGNOFF_FACTS) $::env(OWN_PATHS)] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}

# ports of the routed netlist
set channel [open $::env(NETLIST)]
set ports {}
set directions {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $name $direction $msb $lsb]
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $channel
if {[llength $ports] < 20} {
  stop "found only [llength $ports] port declarations in $::env(NETLIST)"
}

# one engine model in a wrapper with the same ports
set wrapper $work/engine_model_$corner.v
set channel [open $wrapper w]
puts $channel "module engine_model ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  engine u_engine ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $channel "endmodule"
close $channel

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  stop "the Liberty view does not load: $message"
}
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  stop "the abstract does not load: $message"
}
read_verilog $wrapper
link_design engine_model

# every port bit is a pin of the model
set bits {}
foreach port $ports {
  lassign $port name direction msb lsb
  if {$msb eq ""} {
    lappend bits $name
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
}
set absent {}
foreach bit $bits {
  if {![llength [get_pins -quiet "u_engine/$bit"]]} {
    lappend absent $bit
  }
}
if {[llength $absent]} {
  stop "[llength $absent] ports have no pin in the model: [lrange $absent 0 9]"
}
say "$corner: [llength $bits] port bits, each a pin of engine_[string tolower $corner]"

# abstract
set master [[ord::get_db] findMaster engine]
if {$master eq "NULL"} {
  stop "the abstract has no macro engine"
}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$signal_pins != [llength $bits]} {
  stop "the abstract has $signal_pins signal pins for [llength $bits] port bits"
}

# constraints shared with the session of the ports' own paths
source [file join [file dirname [info script]] readback_constraints.tcl]

# sign-off's own figures
# each timed path of the sign-off run, with its slack in ns, its endpoint and its startpoint
set channel [open $::env(SIGNOFF_FACTS)]
array set signoff {}
while {[gets $channel line] >= 0} {
  if {![string match slack\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    close $channel
    stop "sign-off slack line not understood: $line"
  }
  lassign $fields -> side kind -> slack end start
  set side [expr {$side eq "max" ? "setup" : "hold"}]
  set slack [expr {1000.0 * $slack}]
  foreach pin [list $start $end] {
    if {![info exists signoff($pin,$side)] || $slack < $signoff($pin,$side)} {
      set signoff($pin,$side) $slack
    }
  }
}
close $channel

# each input's own worst setup and hold path in the routed engine, from the session with the same constraints
set channel [open $::env(OWN_PATHS)]
array set own {}
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\t(\S+)\t(setup|hold)\t(-?[0-9]+\.[0-9])\t(\S+)$} $line -> group name side slack endpoint]} {
    close $channel
    stop "own path line not understood: $line"
  }
  set own($name,$side) $slack
}
close $channel

# port by port
# a positive difference is an optimistic model
# sign-off keeps each endpoint's worst path only, so its figure at an input can belong to a path that is not the
# port's worst, and every input is compared with the port's own worst paths instead
set optimistic {}
set pessimistic {}
set above {}
set details [open $work/ports_$corner.tsv w]
say [format "%-10s %-6s %-8s %9s %10s %10s %10s %-18s %10s %s" group check against compared reference model optimistic "" pessimistic ""]
foreach {group clock budget direction patterns} $groups {
  foreach {side delay} {setup max hold min} {
    set against [expr {$direction eq "input" ? "own" : "sign-off"}]
    set worst_reference ""
    set worst_model ""
    set high ""
    set low ""
    set count 0
    set ports [get_ports $patterns]
    foreach port $ports {
      set name [get_full_name $port]
      set signoff_slack [expr {[info exists signoff($name,$side)] ? $signoff($name,$side) : ""}]
      set own_slack ""
      if {$against eq "own"} {
        if {![info exists own($name,$side)]} {
          stop "no own $side path of $name in $::env(OWN_PATHS)"
        }
        set own_slack $own($name,$side)
        set reference_slack $own_slack
        # a port's worst path can read no higher than any other path from it
        if {$signoff_slack ne "" && $own_slack - $signoff_slack > $tolerance} {
          lappend above [format "%s %+.1f (%s)" $name [expr {$own_slack - $signoff_slack}] $side]
        }
      } elseif {$signoff_slack eq ""} {
        continue
      } else {
        set reference_slack $signoff_slack
      }
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths -path_delay $delay $option $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        stop "the model times no $side path at $name"
      }
      # one path a group, and a reset port's path is in a group of its own
      set model [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set difference [expr {$model - $reference_slack}]
      if {$high eq "" || $difference > [lindex $high 0]} {
        set high [list $difference $name]
      }
      if {$low eq "" || $difference < [lindex $low 0]} {
        set low [list $difference $name]
      }
      if {$worst_reference eq "" || $reference_slack < $worst_reference} {
        set worst_reference $reference_slack
      }
      if {$worst_model eq "" || $model < $worst_model} {
        set worst_model $model
      }
      set label [format "%s %s %+.1f" $side $name $difference]
      if {$difference > $tolerance} {
        lappend optimistic $label
      } elseif {-$difference > $tolerance} {
        lappend pessimistic $label
      }
      puts $details [join [list $group $side $name {*}[lmap value [list $signoff_slack $own_slack $model $difference] {
        expr {$value eq "" ? "" : [format %.1f $value]}
      }]] \t]
      incr count
    }
    if {!$count} {
      stop "sign-off has no $side figure for any port of $group"
    }
    say [format "%-10s %-6s %-8s %4d of %2d %10.1f %10.1f %+10.1f %-18s %+10.1f %s" $group $side $against $count [llength $ports] \
      $worst_reference $worst_model {*}$high {*}$low]
  }
}
close $details

# the other ports are not compared, but each must carry an arc unless case analysis holds it
set compared {}
foreach {group clock budget direction patterns} $groups {
  foreach port [get_ports $patterns] {
    lappend compared [get_full_name $port]
  }
}
set bare {}
foreach bit $bits {
  if {$bit in $compared || $bit in {test_mode scan_en}} {
    continue
  }
  set pin [get_pins u_engine/$bit]
  set edges [get_timing_edges -from $pin]
  if {![llength $edges]} {
    set edges [get_timing_edges -to $pin]
  }
  if {![llength $edges]} {
    lappend bare $bit
  }
}
if {[llength $bare]} {
  stop "ports without a timing arc: $bare"
}
say "other ports with arcs: [expr {[llength $bits] - [llength $compared] - 2}], test_mode and scan_en held by case analysis"

say "limits: $tolerance ps optimistic and $tolerance ps pessimistic at every compared port, inputs against the port's own worst paths"
if {[llength $optimistic] || [llength $pessimistic] || [llength $above]} {
  foreach label $optimistic {
    say "  optimistic $label"
  }
  foreach label $pessimistic {
    say "  pessimistic $label"
  }
  foreach label $above {
    say "  own path above sign-off $label"
  }
  say "ENGINE VIEWS $corner FAIL: [llength $optimistic] port figures more than $tolerance ps optimistic, [llength $pessimistic] more than $tolerance ps pessimistic,\
 [llength $above] own paths more than $tolerance ps above sign-off's figure of the port"
  close $report
  exit 1
}
say "ENGINE VIEWS $corner PASS: every compared port within $tolerance ps both ways"
close $report
