source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports
# routed layouts bring their extracted parasitics, placed ones are estimated
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  read_constraints
} else {
  estimate_parasitics -placement
}

# timing
report_wns -digits 1 > $reports/wns.rpt
report_tns -digits 1 >> $reports/wns.rpt
report_worst_slack -max -digits 1 >> $reports/wns.rpt
report_worst_slack -min -digits 1 >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $reports/worst_endpoints.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# named paths
source [file join $flow_dir .. scripts path_classes.tcl]
report_path_classes $reports $::env(NAMED_PATHS)

# area and utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set counts [dict create cells 0 macros 0 taps 0 flops 0 scan_flops 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    dict incr counts taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
    if {[$master isSequential] && ![string match ICG* $name]} {
      dict incr counts flops
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    }
  }
}
set channel [open $reports/area.rpt w]
puts $channel [format "core area        %10.1f um2" $core_area]
puts $channel [format "cell area        %10.1f um2" $cell_area]
puts $channel [format "tap area         %10.1f um2" $tap_area]
puts $channel [format "macro area       %10.1f um2" $macro_area]
puts $channel [format "utilization      %10.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {key value} $counts {
  puts $channel [format "%-16s %10d" $key $value]
}
close $channel
report_cell_usage > $reports/cell_usage.rpt
