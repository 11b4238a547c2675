set corner $::env(CORNER)
set work $::env(WORK_DIR)
set tolerance $::env(TOLERANCE_PS)
set pessimism $::env(PESSIMISM_PS)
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

foreach path [concat $::env(LIBS) $::env(VIEW_LIB) $::env(VIEW_LEF) $::env(BUDGETS) $::env(NETLIST) $::env(SIGNOFF_FACTS)] {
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

# budget references
# the model's clock source is clk_ref with the PLL at zero delay, so each budget counts from its reference
# register's latency in the session that wrote the model
set channel [open $::env(BUDGETS)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock pin early late]} {
    close $channel
    stop "budget line not understood: $line"
  }
  set reference($clock,early) $early
  set reference($clock,late) $late
}
close $channel
foreach clock {clk_core clk_ring} {
  if {![info exists reference($clock,early)]} {
    stop "no budget reference for $clock in $::env(BUDGETS)"
  }
}

# constraints as at sign-off, with each reference register's latency written out
# the core clock starts at the PLL output at sign-off, so clk_ref takes no driving cell, while ring_clk keeps
# the one sign-off gives it, because the model's clock arcs start at its pin
create_clock -name clk_core -period 1000 [get_ports clk_ref]
create_clock -name clk_ring -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set driven {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk_ref"} {
    lappend driven $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# the model writer keeps the derates in the port checks but not in the delays to outputs,
# so the derates are set here as the sign-off constraints and the top set them
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sign-off's timer takes a reference pin's late arrival for a -max delay and its early arrival for a -min delay,
# at inputs and outputs alike and with no reconvergence credit
set groups {
  stream_in clk_core 450 input {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}
  stream_out clk_core 450 output {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast axis_rst_n}
  ring_in clk_ring 4000 input {ring_in_data[*] ring_in_valid}
  ring_out clk_ring 4000 output {ring_in_ready ring_out_data[*] ring_out_valid}
}
foreach {group clock budget direction patterns} $groups {
  set early $reference($clock,early)
  set late $reference($clock,late)
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] [get_ports $patterns]
    set_input_delay -clock $clock -min $early [get_ports $patterns]
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $patterns]
    set_output_delay -clock $clock -min [expr {-$early}] [get_ports $patterns]
  }
}

# resets
# the reset ports keep the exceptions of the sign-off constraints, which time their paths through the model to the
# stream and ring outputs
# sign-off drops the reference register's latency on these paths with the rest of the clock latency, so each limit
# gives back the late latency that the output budgets above carry
foreach {port clock limit} {rst_n clk_core 1000 rst_n clk_ring 10000 ring_rst_n clk_ring 10000} {
  set_max_delay [expr {$limit - $reference($clock,late)}] -ignore_clock_latency -from [get_ports $port] -to [get_clocks $clock]
}
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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

# port by port
# a positive difference is an optimistic model
# sign-off keeps each endpoint's worst path only, so an input's hold figure can lie above its own worst path,
# and there the model is held to the optimistic limit alone
set optimistic {}
set pessimistic {}
set details [open $work/ports_$corner.tsv w]
say [format "%-10s %-6s %9s %10s %10s %10s %-18s %10s %s" group check compared "sign-off" model optimistic "" pessimistic ""]
foreach {group clock budget direction patterns} $groups {
  foreach {side delay} {setup max hold min} {
    set worst_signoff ""
    set worst_model ""
    set high ""
    set low ""
    set count 0
    set ports [get_ports $patterns]
    foreach port $ports {
      set name [get_full_name $port]
      if {![info exists signoff($name,$side)]} {
        continue
      }
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths -path_delay $delay $option $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        stop "the model times no $side path at $name"
      }
      # one path a group, and a reset port's path is in a group of its own
      set model [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set reference_slack $signoff($name,$side)
      set difference [expr {$model - $reference_slack}]
      if {$high eq "" || $difference > [lindex $high 0]} {
        set high [list $difference $name]
      }
      if {$low eq "" || $difference < [lindex $low 0]} {
        set low [list $difference $name]
      }
      if {$worst_signoff eq "" || $reference_slack < $worst_signoff} {
        set worst_signoff $reference_slack
      }
      if {$worst_model eq "" || $model < $worst_model} {
        set worst_model $model
      }
      set label [format "%s %s %+.1f" $side $name $difference]
      set bounded [expr {$direction eq "output" || $side eq "setup"}]
      if {$difference > $tolerance} {
        lappend optimistic $label
      } elseif {$bounded && -$difference > $pessimism} {
        lappend pessimistic $label
      }
      puts $details [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $group $side $name $reference_slack $model $difference]
      incr count
    }
    if {!$count} {
      stop "sign-off has no $side figure for any port of $group"
    }
    say [format "%-10s %-6s %4d of %2d %10.1f %10.1f %+10.1f %-18s %+10.1f %s" $group $side $count [llength $ports] \
      $worst_signoff $worst_model {*}$high {*}$low]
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

say "limits: optimistic by at most $tolerance ps, pessimistic by at most $pessimism ps at outputs and at input setup"
if {[llength $optimistic] || [llength $pessimistic]} {
  foreach label $optimistic {
    say "  optimistic $label"
  }
  foreach label $pessimistic {
    say "  pessimistic $label"
  }
  say "ENGINE VIEWS $corner FAIL: [llength $optimistic] port figures over the optimistic limit, [llength $pessimistic] more than $pessimism ps pessimistic"
  close $report
  exit 1
}
say "ENGINE VIEWS $corner PASS: no compared port over the optimistic limits or more than $pessimism ps pessimistic"
close $report
