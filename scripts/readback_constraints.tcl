# budget references
# the model's clock source is clk_ref with the PLL at zero delay, so each budget counts from its reference
# register's latency in the session that wrote the model
set channel [open $::env(BUDGETS)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock pin early late]} {
    close $channel
    stop "budget line not understood: $line"
  }
  set reference($clock,pin) $pin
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
