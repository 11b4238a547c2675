set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT)
set figures [open $::env(FIGURES) w]

proc figure {name value} {
  puts $::figures "$name $value"
  puts [format "%-28s %s" $name $value]
}

proc require {path} {
  if {![file exists $path]} {
    figure missing $path
    close $::figures
    error "missing input $path"
  }
}

# inputs
set libs [concat $::env(LIBS) $::env(MACRO_LIBS)]
set netlists [list $::env(TILE_NETLIST) $::env(ENGINE_NETLIST)]
set parasitics [list $::env(TILE_SPEF) $::env(ENGINE_SPEF)]
foreach path [concat $libs $netlists $parasitics {*}$::env(SDC)] {
  require $path
}

# flat design
# the tile is read as a netlist, not as its timing view, so its paths are timed through
foreach lib $libs {
  read_liberty $lib
}
foreach path $netlists {
  read_verilog $path
}
link_design engine

set tiles [get_cells -filter "ref_name == tile" *]
if {[llength $tiles] != 4} {
  error "expected four tile copies, found [llength $tiles]"
}
figure tile_copies [llength $tiles]

# constraints
# the tree is built, so the port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# parasitics
# each copy takes the tile's own extraction, read after the constraints so that port loads hold
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(ENGINE_SPEF)
report_parasitic_annotation -report_unannotated > $out.annotation.rpt
set channel [open $out.annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "annotation report not understood, see $out.annotation.rpt"
}

# a driver whose net has no load has no wire to extract, so only loaded nets count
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

# whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
figure setup_wns_ps [format %.1f $setup_wns]
figure setup_tns_ps [format %.1f $setup_tns]
figure hold_wns_ps [format %.1f $hold_wns]
figure hold_tns_ps [format %.1f $hold_tns]

# tile boundaries
set boundary [get_pins -of_objects $tiles]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $kind path crosses a tile boundary"
  }
  # one path comes back for each path group, so the worst of them is taken
  figure boundary_${kind}_wns_ps [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# hand-off report
set report [open $out.rpt w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report "netlists: [join $netlists {, }]"
puts $report "parasitics: [join $parasitics {, }]"
puts $report "constraints: $::env(SDC)"
close $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $out.rpt
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $out.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $out.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $out.rpt

# clock insertion and skew
# sinks are the flops and SRAMs on the core clock, clock gates are part of the tree
if {$mode eq "func"} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref]} {
      continue
    }
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin] $ref]
  }
  if {![llength $sinks]} {
    error "no sinks on clk_core"
  }
  set sinks [lsort -real -index 0 $sinks]
  set latest [lindex $sinks end]
  set earliest [lindex $sinks 0]
  set srams [llength [lsearch -all -index 2 $sinks fakeram*]]
  figure clock_sinks [llength $sinks]
  figure clock_sram_sinks $srams
  figure insertion_max_ps [format %.1f [lindex $latest 0]]
  figure insertion_min_ps [format %.1f [lindex $earliest 0]]
  figure skew_ps [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  figure latest_sink [lindex $latest 1]
  figure earliest_sink [lindex $earliest 1]
  set channel [open $out.sinks.rpt w]
  foreach sink $sinks {
    puts $channel [format "%8.1f %s %s" {*}$sink]
  }
  close $channel
}

# clock gate enables
# each gate's enable pin carries the gating check, setup reported at SS and hold at FF
if {$mode eq "func"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {![llength $gates]} {
    error "no clock gates"
  }
  set rows {}
  foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/ENA]
    set row [list [get_full_name $gate]]
    foreach delay {max min} {
      set path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
      lappend row [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "untimed"}]
    }
    lappend rows $row
  }
  set timed [lmap row $rows {expr {"untimed" in $row ? [continue] : $row}}]
  figure gating_gates [llength $rows]
  figure gating_untimed [expr {[llength $rows] - [llength $timed]}]
  if {[llength $timed]} {
    set worst_setup [lindex [lsort -real -index 1 $timed] 0]
    set worst_hold [lindex [lsort -real -index 2 $timed] 0]
    figure gating_setup_ps [lindex $worst_setup 1]
    figure gating_setup_gate [lindex $worst_setup 0]
    figure gating_hold_ps [lindex $worst_hold 2]
    figure gating_hold_gate [lindex $worst_hold 0]
  }
  set channel [open $out.gating.rpt w]
  puts $channel "clock gate enables, mode $mode, corner $corner: setup and hold slack at ENA (ps)"
  foreach row [lsort -index 0 $rows] {
    puts $channel [format "%8s %8s  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
  }
  close $channel
}

# pll interface
set pll [get_cells -filter "ref_name == pll" *]
if {[llength $pll] != 1} {
  error "expected one PLL, found [llength $pll]"
}
set pll_name [get_full_name $pll]
if {$mode eq "shift"} {
  set reference [get_property [get_pins $pll_name/clk_ref] arrival_max_rise]
  set output [get_property [get_pins $pll_name/clk_out] arrival_max_rise]
  figure pll_bypass_arc_ps [format %.1f [expr {$output - $reference}]]
}
set lock [find_timing_paths -path_delay max -from [get_pins $pll_name/lock] -group_path_count 1]
if {![llength $lock]} {
  error "no timed path from the PLL lock output"
}
figure pll_lock_slack_ps [format %.1f [get_property [lindex $lock 0] slack]]
set drive_pins [get_pins "$pll_name/bypass $pll_name/divider*"]
if {$mode eq "func"} {
  set latest 0.0
  foreach pin $drive_pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne ""} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  figure pll_drive_arrival_ps [format %.1f $latest]
}
set report [open $out.pll.rpt w]
puts $report "pll interface, mode $mode, corner $corner"
close $report
report_checks -path_delay max -from [get_pins $pll_name/lock] -group_path_count 4 -format full_clock_expanded -digits 1 >> $out.pll.rpt
report_checks -path_delay max -to $drive_pins -unconstrained -group_path_count 7 -endpoint_path_count 1 -format full -digits 1 >> $out.pll.rpt
if {$mode eq "shift"} {
  report_checks -path_delay max -through [get_pins $pll_name/clk_out] -group_path_count 1 -format full_clock_expanded -digits 1 >> $out.pll.rpt
}

figure complete 1
close $figures
