set level $::env(LEVEL)
set out $::env(OUT)

foreach path [concat $::env(MACRO_LEFS) $::env(LIBS) $::env(MACRO_LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(SIGNOFF_FACTS)] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# final netlist and its parasitics
# the abstracts mark the macros, which the port budgets leave out of the mean clock arrival
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# constraints on the built tree
# the port budgets resolve here to this corner's reference registers, which is why each corner has a file of its own
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# reference registers
# each clock must resolve to the register that sign-off chose at this mode and corner
set chosen {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock
  dict set chosen $clock [get_full_name $pin]
}
set channel [open $::env(SIGNOFF_FACTS)]
set references 0
while {[gets $channel line] >= 0} {
  if {![regexp {^reference\t(\S+)\t(\S+)\t} $line -> clock name]} {
    continue
  }
  incr references
  if {![dict exists $chosen $clock] || [dict get $chosen $clock] ne $name} {
    error "$clock resolves to [expr {[dict exists $chosen $clock] ? [dict get $chosen $clock] : "no register"}], sign-off chose $name"
  }
}
close $channel
if {!$references} {
  error "the sign-off run names no reference register in $::env(SIGNOFF_FACTS)"
}

write_sdc -no_timestamp -digits 6 $out.new

# resolved file
# the written values are in the session's units, which the file states so that it reads alone
set channel [open $out.new]
set text [read $channel]
close $channel
file delete $out.new
set units "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
if {[regexp -line {^\s*source\s} $text]} {
  error "written constraints still source a file"
}
foreach word {at_mean_arrival mean_clock_arrival ::env clock_tree_built} {
  if {[string first $word $text] >= 0} {
    error "written constraints still hold '$word'"
  }
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
                 set_input_delay set_output_delay set_max_delay set_false_path set_load set_driving_cell} {
  if {![regexp -line "^$command " $text]} {
    error "written constraints lack $command"
  }
}
if {$level eq "engine" && ![regexp -line {^create_generated_clock } $text]} {
  error "written constraints lack create_generated_clock"
}
# the writer's stamp names the session's libraries, which the file does not depend on
set text [join [lsearch -all -inline -not -regexp [split $text \n] {^# (generated-by|libraries):}] \n]
set channel [open $out w]
puts $channel $units
puts -nonewline $channel $text
close $channel
puts "$out: [llength [split $text \n]] lines"
