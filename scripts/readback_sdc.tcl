set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out [open $::env(FIGURES) w]

foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIBS) $::env(MACRO_LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(SIGNOFF_REPORT) $::env(SIGNOFF_TIMING)/setup.rpt $::env(SIGNOFF_TIMING)/hold.rpt] {
  if {![file exists $path]} {
    puts $out "missing $path"
    close $out
    error "missing input $path"
  }
}

# hand-off netlist, parasitics and constraints alone
# the timer is sign-off's own, because the router's timer takes a reference pin's early arrival with reconvergence
# credit where sign-off takes the arrival of the path's own side
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# the constraints set port loads, which reach the reduced wire models only when the parasitics are read again
read_spef $::env(SPEF)

# asynchronous and gating checks count, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# sign-off's figures, from its summary and from this corner's own reports
set channel [open $::env(SIGNOFF_REPORT)]
set summary [read $channel]
close $channel
proc worst_in {path} {
  set channel [open $path]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $channel]]
  close $channel
  set values [lmap {line value} $slacks {set value}]
  if {![llength $values]} {
    error "no slack in $path"
  }
  return [expr {1000.0 * [tcl::mathfunc::min {*}$values]}]
}
set tolerance $::env(TOLERANCE_PS)
set verdict PASS
foreach {check value} [list setup $setup hold $hold] {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $summary -> figure]} {
    error "sign-off summary has no $key"
  }
  set figure [expr {1000.0 * $figure}]
  set reported [worst_in $::env(SIGNOFF_TIMING)/$check.rpt]
  set difference [expr {abs($value - $figure)}]
  if {$difference > $tolerance || abs($reported - $figure) > 0.5} {
    set verdict FAIL
  }
  puts $out [format "%-6s %-5s %-6s %-5s %10.1f %10.1f %10.1f %6.1f" $level $mode $corner $check $figure $reported $value $difference]
}
puts $out "verdict $verdict"
close $out
