set corner $::env(CORNER)
set figures [open $::env(FIGURES) w]

proc figure {name value} {
  puts $::figures "$name $value"
}

proc ps {value} {
  return [format %.1f $value]
}

foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# engine with the tile views, functional mode
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design engine
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# rising arrival at a pin, early and late
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# clock at the port and at the budget reference
lassign [arrival [get_ports axis_clk] axis_clk] port_early port_late
set reference [lindex [at_mean_arrival clk_core] end]
lassign [arrival $reference clk_core] reference_early reference_late
figure axis_clk_early_ps [ps $port_early]
figure axis_clk_late_ps [ps $port_late]
figure reference_register [get_full_name $reference]
figure reference_early_ps [ps $reference_early]
figure reference_late_ps [ps $reference_late]
figure axis_clk_offset_ps [ps [expr {($port_early + $port_late - $reference_early - $reference_late) / 2.0}]]

proc worst {delay option ports property} {
  set best ""
  foreach port $ports {
    set paths [find_timing_paths -path_delay $delay $option $port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no $delay path at [get_full_name $port]"
    }
    set value [get_property [lindex $paths 0] $property]
    if {$best eq "" || ($property eq "slack" && $value < [lindex $best 0])
        || ($property eq "arrival" && $delay eq "max" && $value > [lindex $best 0])
        || ($property eq "arrival" && $delay eq "min" && $value < [lindex $best 0])} {
      set best [list $value [get_full_name $port]]
    }
  }
  return $best
}

# inputs
# latest arrival after the axis_clk edge at the port that still meets setup, and earliest change that meets hold
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
lassign [worst max -from $inputs slack] setup_slack setup_port
lassign [worst min -from $inputs slack] hold_slack hold_port
figure input_setup_slack_ps "[ps $setup_slack] $setup_port"
figure input_hold_slack_ps "[ps $hold_slack] $hold_port"
figure input_valid_by_ps [ps [expr {$reference_late + 450 + $setup_slack - $port_late}]]
figure input_held_until_ps [ps [expr {$reference_early - $hold_slack - $port_early}]]

# outputs
# clock to output against the axis_clk edge at the port, latest with the early clock and earliest with the late one
set outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast axis_rst_n}]
lassign [worst max -to $outputs arrival] latest latest_port
lassign [worst min -to $outputs arrival] earliest earliest_port
figure output_latest_ps "[ps [expr {$latest - $port_early}]] $latest_port"
figure output_earliest_ps "[ps [expr {$earliest - $port_late}]] $earliest_port"
lassign [worst max -to $outputs slack] setup_slack setup_port
lassign [worst min -to $outputs slack] hold_slack hold_port
figure output_setup_slack_ps "[ps $setup_slack] $setup_port"
figure output_hold_slack_ps "[ps $hold_slack] $hold_port"
figure complete 1
close $figures
