# path classes
# each class {name from through to} gets a path report and a line of classes.rpt with its worst slack, total
# negative slack and worst path; a pattern that matches no pin is taken as a port pattern
proc class_objects {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $pattern]
}

proc report_path_classes {reports classes} {
  set summary [open $reports/classes.rpt w]
  puts $summary [format "%-18s %9s %9s %6s  %s" class slack tns failing "worst path"]
  foreach {name from through to} $classes {
    set options {}
    if {$from ne "-"} {
      lappend options -from [class_objects $from]
    }
    if {$through ne "-"} {
      lappend options -through [class_objects $through]
    }
    if {$to ne "-"} {
      lappend options -to [class_objects $to]
    }
    report_checks -path_delay max {*}$options -fields {slew cap fanout} -digits 1 > $reports/path_$name.rpt

    set ends [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
      set end [lindex $worst 0]
      puts $summary [format "%-18s %9.1f %9.1f %6d  %s -> %s" $name [get_property $end slack] $tns [llength $ends] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    } else {
      puts $summary [format "%-18s %9s" $name "no path"]
    }
  }
  close $summary
}
