set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT)
set figures [open $::env(FIGURES) w]

proc figure {name value} {
  puts $::figures "$name $value"
  puts [format "%-28s %s" $name $value]
}

proc ps {value} {
  return [format %.1f $value]
}

# inputs
set libs [concat $::env(LIBS) $::env(MACRO_LIBS)]
foreach path [concat $libs $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    figure missing $path
    close $figures
    error "missing input $path"
  }
}

# engine with the tile views
# the tile clock pins are then macro pins, whose arrival includes the top's wire up to them
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design engine

set tiles [lsort [lmap tile [get_cells -filter "ref_name == tile" *] {get_full_name $tile}]]
if {[llength $tiles] != 4} {
  error "expected four tile copies, found [llength $tiles]"
}
set pll [get_cells -filter "ref_name == pll" *]
if {[llength $pll] != 1} {
  error "expected one PLL, found [llength $pll]"
}
set pll [get_full_name $pll]
figure pll_view [get_full_name [get_lib_cells -of_objects [get_cells $pll]]]

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $out.annotation.rpt
set channel [open $out.annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "annotation report not understood, see $out.annotation.rpt"
}

# a driver whose net has no load, such as a spare cell's open output, has no wire to extract
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
figure unannotated_drivers $unannotated

# clock from the pll to the tiles
# rising edges, and in shift mode the test clock enters at clk_ref and crosses the bypass arc
set clock_out [get_pins $pll/clk_out]
if {$mode eq "shift"} {
  set clock_ref [get_pins $pll/clk_ref]
  figure clock_ref_ps [ps [get_property $clock_ref arrival_max_rise]]
  foreach edge {rise fall} {
    set arc [expr {[get_property $clock_out arrival_max_$edge] - [get_property $clock_ref arrival_max_$edge]}]
    figure bypass_arc_${edge}_ps [ps $arc]
  }
}
figure clock_out_ps [ps [get_property $clock_out arrival_max_rise]]
set trunk [get_pins -of_objects [get_nets -of_objects $clock_out] -filter "direction == input"]
if {[llength $trunk] != 1} {
  error "expected one load on the PLL output, found [llength $trunk]"
}
figure trunk_pin [get_full_name $trunk]
figure trunk_ps [ps [get_property $trunk arrival_max_rise]]
set arrivals {}
foreach tile $tiles {
  set arrival [get_property [get_pins $tile/clk] arrival_max_rise]
  lappend arrivals $arrival
  figure clock_${tile}_ps [ps $arrival]
}
figure clock_tile_spread_ps [ps [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# lock
set sync [get_pins -of_objects [get_cells {u_pll_control.u_lock_sync.stage1_q*}] -filter "direction == input && is_clock == 0"]
set clear [get_pins -of_objects [get_cells {u_pll_control.core_run_q*}] -filter "name == RESETN"]
set endpoints [list lock_sync $sync]
# test mode forces the bypass, which masks lock at the core-run clear, so that endpoint is timed in functional mode only
if {$mode eq "func"} {
  lappend endpoints lock_clear $clear
}
foreach {name endpoint} $endpoints {
  if {[llength $endpoint] != 1} {
    error "expected one $name endpoint, found [llength $endpoint]"
  }
  set paths [find_timing_paths -path_delay max -from [get_pins $pll/lock] -to $endpoint]
  if {![llength $paths]} {
    error "no timed path from the PLL lock output to [get_full_name $endpoint]"
  }
  set path [lindex $paths 0]
  figure ${name}_pin [get_full_name $endpoint]
  figure ${name}_arrival_ps [ps [get_property $path arrival]]
  figure ${name}_required_ps [ps [get_property $path required]]
  figure ${name}_slack_ps [ps [get_property $path slack]]
}

# drive registers
# the view has no check on bypass and divider, so their slack is taken against one ring period from the launch edge
if {$mode eq "func"} {
  set period [get_property [get_clocks clk_ring] period]
  set worst ""
  foreach pin [get_pins "$pll/bypass $pll/divider*"] {
    set paths [find_timing_paths -path_delay max -to $pin -unconstrained]
    if {![llength $paths]} {
      error "no path to [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    if {![string match {u_pll_control.drive_*_q*} $start]} {
      error "[get_full_name $pin] starts at $start, not at a drive register"
    }
    set slack [expr {$period - [get_property $path arrival]}]
    set name [string map {[ _ ] {}} [get_name $pin]]
    figure drive_${name}_arrival_ps [ps [get_property $path arrival]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  figure drive_period_ps [ps $period]
  figure drive_slack_ps [ps $worst]
}

# shift paths
if {$mode eq "shift"} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks clk_test] -group_path_count 1]
    if {![llength $paths]} {
      error "no $kind path on clk_test"
    }
    figure shift_${kind}_slack_ps [ps [get_property [lindex $paths 0] slack]]
  }
}

# paths
set report [open $out.rpt w]
puts $report "pll interface, mode $mode, corner $corner"
puts $report "netlist: $::env(NETLIST)"
puts $report "parasitics: $::env(SPEF)"
puts $report "constraints: $::env(SDC)"
close $report
report_checks -path_delay max -from [get_pins $pll/lock] -to [lmap {name endpoint} $endpoints {set endpoint}] -group_path_count 2 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.rpt
if {$mode eq "func"} {
  report_checks -path_delay max -to [get_pins "$pll/bypass $pll/divider*"] -unconstrained -group_path_count 7 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $out.rpt
} else {
  report_checks -path_delay max -to [get_clocks clk_test] -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 >> $out.rpt
  report_checks -path_delay min -to [get_clocks clk_test] -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 >> $out.rpt
}

figure complete 1
close $figures
