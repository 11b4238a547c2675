set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(REPORT)
set figures [open $out.figures w]

proc figure {name value} {
  puts $::figures "$name $value"
}

foreach path [concat $::env(LIBS) $::env(MACRO_LIBS) $::env(TILE_NETLIST) $::env(ENGINE_NETLIST) $::env(TILE_SPEF) $::env(ENGINE_SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    figure missing $path
    close $figures
    error "missing input $path"
  }
}

# flat design, as in the flat timing check
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design engine
set tiles [get_cells -filter "ref_name == tile" *]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(ENGINE_SPEF)

# worst paths across each boundary
# a tile's input pins carry the spine to tile paths, its output pins the tile to spine paths
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
set classes [list \
  spine_to_tile [list -through $inputs] \
  tile_to_spine [list -through $outputs] \
  port_to_register [list -from [all_inputs] -to [all_registers -data_pins]] \
  register_to_port [list -from [all_registers -clock_pins] -to [all_outputs]]]
set report [open $out.paths.rpt w]
puts $report "boundary paths, mode $mode, corner $corner"
close $report
foreach {class selection} $classes {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      figure ${class}_${check} none
      continue
    }
    set path [lindex $paths 0]
    figure ${class}_${check}_ps [format %.1f [get_property $path slack]]
    figure ${class}_${check}_from [get_full_name [get_property $path startpoint]]
    figure ${class}_${check}_to [get_full_name [get_property $path endpoint]]
    set report [open $out.paths.rpt a]
    puts $report "\n$class, $check"
    close $report
    report_checks -path_delay $delay {*}$selection -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $out.paths.rpt
  }
}

# insertion from the PLL output
# in both modes the core clock leaves the PLL at clk_out, so insertion counts from there
set clock [expr {$mode eq "func" ? "clk_core" : "clk_test"}]
set source [get_property [get_pins u_pll/clk_out] arrival_max_rise]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} {
    continue
  }
  if {$clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} {
    continue
  }
  lappend sinks [list [expr {[get_property $pin arrival_max_rise] - $source}] [get_full_name $pin] $ref]
}
if {![llength $sinks]} {
  figure missing "sinks on $clock"
  close $figures
  error "no sinks on $clock"
}
set sinks [lsort -real -index 0 $sinks]
set channel [open $out.insertion.rpt w]
puts $channel "insertion from u_pll/clk_out to each flop and SRAM on $clock, mode $mode, corner $corner (ps)"
foreach sink $sinks {
  puts $channel [format "%8.1f %s %s" {*}$sink]
}
close $channel
figure clock $clock
figure sinks [llength $sinks]
figure srams [llength [lsearch -all -index 2 $sinks fakeram*]]
figure insertion_min_ps [format %.1f [lindex $sinks 0 0]]
figure insertion_max_ps [format %.1f [lindex $sinks end 0]]
figure skew_ps [format %.1f [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
figure complete 1
close $figures
