source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(STAGE_DIR)/5_cts.clock.rpt w]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [dbu $x] [dbu $y]]
}

proc note {text} {
  puts $text
  puts $::report $text
}

# cells of the trunk
# the trunk is a chain of inverters in pairs, each stage far quicker than a buffer over the same wire
set trunk_cell INVx11_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# longest trunk segment between two cells
set segment 70.0

set hand_placed {}
proc add_clock_cell {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [dbu [[$inst getMaster] getWidth]]
  set x [expr {round(($x - $width / 2) / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::hand_placed $inst
  return $output
}

# clock root and sinks by query
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pll"} {
    set pll $inst
  }
}
set root [$pll findITerm clk_out]
set root_net [$root getNet]
set tile_pins {}
set port_buffer ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $pll} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins $iterm
  } elseif {[$inst findITerm Y] ne "NULL" && [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    set port_buffer $inst
  }
}
if {[llength $tile_pins] != 4 || $port_buffer eq ""} {
  error "the core clock reaches [llength $tile_pins] tile pins and [expr {$port_buffer eq {} ? 0 : 1}] port buffers, not four and one"
}
set spine_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $pll && [$iterm getInst] ne $port_buffer && $iterm ni $tile_pins} {
    lappend spine_sinks $iterm
  }
}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $pll} {
    $iterm disconnect
  }
}

# trunk
# from the PLL's east pin along the south strip to the spine, then up the spine to the point between the four tile clock pins
lassign [pin_xy $root] root_x root_y
set centre_x 0.0
set centre_y 0.0
foreach iterm $tile_pins {
  lassign [pin_xy $iterm] x y
  set centre_x [expr {$centre_x + $x / 4}]
  set centre_y [expr {$centre_y + $y / 4}]
}
set keepout [lindex [$block getBlockages] 0]
set start_x [expr {[dbu [[$keepout getBBox] xMax]] + 1.0}]
set east_run [expr {$centre_x - $start_x}]
set north_run [expr {$centre_y - $root_y}]
set length [expr {$east_run + $north_run}]
set segments [expr {int(ceil($length / $segment))}]
if {$segments % 2 == 0} {
  incr segments
}
set net $root_net
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$along <= $east_run} {
    set x [expr {$start_x + $along}]
    set y $root_y
  } else {
    set x $centre_x
    set y [expr {$root_y + $along - $east_run}]
  }
  set net [add_clock_cell clock_trunk_$index $trunk_cell $net $x $y]
}
set hub $net
note [format "trunk: %d cells over %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" [expr {$segments + 1}] [expr {$length + $start_x - $root_x}] $root_x $root_y $centre_x $centre_y]

# branches
# one buffer a few microns inside the spine from each tile clock pin, so the four hub wires are mirror images
set branch_inset 3.0
foreach iterm $tile_pins {
  lassign [pin_xy $iterm] x y
  set side [expr {$x < $centre_x ? 1 : -1}]
  set name clock_branch_[[$iterm getInst] getName]
  set branch_net [add_clock_cell $name $branch_cell $hub [expr {$x + $side * $branch_inset}] $y]
  $iterm connect $branch_net
}

# spine root
# the spine's own tree hangs below this buffer, and delay ahead of it moves every spine sink at once
set spine_net [add_clock_cell clock_spine_root $branch_cell $hub $centre_x $centre_y]
set spine_root [$block findInst clock_spine_root]
foreach iterm $spine_sinks {
  $iterm connect $spine_net
}

detailed_placement
foreach inst $hand_placed {
  $inst setPlacementStatus FIRM
}

# trees
# the spine tree and the ring tree are built by the tool below their roots, and the trunk stays as placed
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [list [$spine_net getName] [$ring_net getName]] -root_buf $branch_cell -buf_list $tree_cells
set_propagated_clock [all_clocks]
if {[info exists ::env(SHIFT_SDC)]} {
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
detailed_placement
estimate_parasitics -placement

# arrivals
# midway between the early and late arrival of a rising core clock, in one scene
# at the axis_clk port the forwarded clock itself carries that arrival
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((?:clk_core|axis_clk|clk_ring) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins scene} {
  set times [lmap pin $pins {arrival $pin $scene}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# tile insertion
# the tile's timing view gives the clock tree delay behind its clk pin as min and max clock tree paths
proc view_insertion {path {clock_pin clk}} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "$path has no $clock_pin pin"
  }
  set times {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp {values\("([-0-9.]+)} [string range $text $at end] -> value]} {
      error "$path has no ${kind}_clock_tree_path on $clock_pin"
    }
    lappend times $value
  }
  return $times
}
set scenes {ss ff}
array set insertion [list ss [view_insertion $::env(TILE_LIB_SS)] ff [view_insertion $::env(TILE_LIB_FF)]]

set tile_clock_pins [lmap iterm $tile_pins {get_pins [[$iterm getInst] getName]/clk}]
set spine_clock_pins [lmap iterm $spine_sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set root_pin [get_pins clock_spine_root/A]
foreach scene $scenes {
  set tree_delay($scene) [expr {[mean_arrival $spine_clock_pins $scene] - [arrival $root_pin $scene]}]
}

# spine balance
# the spine sinks are brought level with the tiles' sinks, the tile pin arrival plus the tile's own mean insertion
proc balance_error {scene} {
  set tile [mean_arrival $::tile_clock_pins $scene]
  lassign $::insertion($scene) early late
  set target [expr {$tile + ($early + $late) / 2.0}]
  return [expr {$target - [arrival $::root_pin $scene] - $::tree_delay($scene)}]
}
proc worst_error {} {
  return [tcl::mathfunc::max {*}[lmap scene $::scenes {expr {abs([balance_error $scene])}}]]
}
set delays 0
set best [worst_error]
while {$delays < 40} {
  set added [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins clock_spine_root/A]] -location [list $centre_x $centre_y] \
    -buffer_name clock_spine_delay -net_name clock_spine_delay_output]
  estimate_parasitics -placement
  set error [worst_error]
  if {$error >= $best} {
    remove_buffers [list $added]
    estimate_parasitics -placement
    break
  }
  set best $error
  incr delays
}
note [format "spine delay: %d buffers of %s, worst balance error %.1f ps" $delays $delay_cell $best]

# ring balance
# the tool builds the ring head's registers deeper than the tile ring pins and their short tile trees,
# so each tile ring pin gets delay cells until the tiles' ring registers meet the ring head's mean arrival
set ring_tile_pins [lmap iterm $tile_pins {get_pins [[$iterm getInst] getName]/ring_clk}]
set ring_head_pins {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  if {![string match u_tile* [get_full_name $pin]]} {
    lappend ring_head_pins $pin
  }
}
array set ring_insertion [list ss [view_insertion $::env(TILE_LIB_SS) ring_clk] ff [view_insertion $::env(TILE_LIB_FF) ring_clk]]
proc ring_error {scene} {
  lassign $::ring_insertion($scene) early late
  set tiles [expr {[mean_arrival $::ring_tile_pins $scene] + ($early + $late) / 2.0}]
  return [expr {[mean_arrival $::ring_head_pins $scene] - $tiles}]
}
proc ring_worst_error {} {
  return [tcl::mathfunc::max {*}[lmap scene $::scenes {expr {abs([ring_error $scene])}}]]
}
set ring_delays 0
set ring_best [ring_worst_error]
note [format "ring: %d head registers, head minus tiles %.1f ps at SS and %.1f ps at FF before balance" \
  [llength $ring_head_pins] [ring_error ss] [ring_error ff]]
while {$ring_delays < 20} {
  set added {}
  foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    set ring_iterm [[$iterm getInst] findITerm ring_clk]
    lassign [pin_xy $ring_iterm] x y
    set side [expr {$x < $centre_x ? 1 : -1}]
    lappend added [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins $tile/ring_clk]] \
      -location [list [expr {$x + $side * $branch_inset}] $y] -buffer_name clock_ring_delay_$tile -net_name clock_ring_delay_${tile}_output]
  }
  estimate_parasitics -placement
  set error [ring_worst_error]
  if {$error >= $ring_best && [llength $added] == 4} {
    remove_buffers $added
    estimate_parasitics -placement
    break
  }
  set ring_best $error
  incr ring_delays
}
note [format "ring delay: %d buffers of %s at each tile ring pin, head minus tiles %.1f ps at SS and %.1f ps at FF" \
  $ring_delays $delay_cell [ring_error ss] [ring_error ff]]

# forwarded clock
# axis_clk is taken from the tree net whose arrival at the port best matches the mean arrival at the stream registers in both scenes
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}
set stream_registers {}
foreach pin [concat [all_fanout -from $stream_inputs -endpoints_only -flat] [all_fanin -to $stream_outputs -startpoints_only -flat]] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_clocks $name]} {
    dict set stream_registers $name [dict get $register_clocks $name]
  }
}
set stream_clock_pins [dict values $stream_registers]
foreach scene $scenes {
  set stream_mean($scene) [mean_arrival $stream_clock_pins $scene]
}
note [format "stream registers: %d" [llength $stream_clock_pins]]

set port_pin [get_ports axis_clk]
set port_input [$port_buffer findITerm A]
# candidates are the stream registers' leaf nets and the two levels of the tree above them
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}
set candidates {}
foreach pin $stream_clock_pins {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    dict set candidates [$net getName] $net
    set net [parent_net $net]
  }
}
proc tap_error {} {
  return [tcl::mathfunc::max {*}[lmap scene $::scenes {expr {abs([arrival $::port_pin $scene] - $::stream_mean($scene))}}]]
}
# the slow delay cells are allowed at the port buffer alone, where a step finer than one tree level is needed
set best_error ""
foreach {name candidate} $candidates {
  foreach size {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    $port_buffer swapMaster [$db findMaster $size]
    $port_input connect $candidate
    estimate_parasitics -placement
    set error [tap_error]
    $port_input disconnect
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best_tap [list $candidate $size]
    }
  }
}
lassign $best_tap candidate size
$port_buffer swapMaster [$db findMaster $size]
$port_input connect $candidate
estimate_parasitics -placement
lappend hand_placed $port_buffer
note [format "axis_clk: tapped from %s through %s" [$candidate getName] $size]

# tree cells stay as built
foreach inst [$block getInsts] {
  if {[string match clock_spine_delay* [$inst getName]] || [string match clock_ring_delay* [$inst getName]]} {
    lappend hand_placed $inst
  }
}
foreach inst $hand_placed {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets [lmap inst $hand_placed {[[$inst findITerm Y] getNet] getName}]]

# tree figures
proc figures {} {
  foreach scene $::scenes {
    note [format "%s: trunk %.1f ps from the PLL output to the branch buffers" $scene [mean_arrival [get_pins clock_branch_*/A] $scene]]
    set tile [spread $::tile_clock_pins $scene]
    lassign $::insertion($scene) early late
    set spine [spread $::spine_clock_pins $scene]
    set spine_mean [mean_arrival $::spine_clock_pins $scene]
    set port [arrival $::port_pin $scene]
    set stream_mean [mean_arrival $::stream_clock_pins $scene]
    set first [tcl::mathfunc::min [expr {[lindex $tile 0] + $early}] [lindex $spine 0]]
    set last [tcl::mathfunc::max [expr {[lindex $tile 1] + $late}] [lindex $spine 1]]
    note [format "%s: tile pins %.1f to %.1f ps, tile insertion %.1f to %.1f ps" $scene {*}$tile $early $late]
    note [format "%s: spine sinks %.1f to %.1f ps, mean %.1f, tile sinks mean %.1f" $scene {*}$spine $spine_mean [expr {([lindex $tile 0] + [lindex $tile 1]) / 2.0 + ($early + $late) / 2.0}]]
    note [format "%s: axis_clk %.1f ps against stream registers %.1f, offset %+.1f" $scene $port $stream_mean [expr {$port - $stream_mean}]]
    note [format "%s: flat insertion %.1f ps, flat skew %.1f ps" $scene $last [expr {$last - $first}]]
    note [format "%s: ring head registers mean %.1f ps, tiles' ring registers %+.1f ps from it" $scene \
      [mean_arrival $::ring_head_pins $scene] [expr {-[ring_error $scene]}]]
    foreach pin $::tile_clock_pins {
      note [format "%s:   %s %.1f ps" $scene [get_full_name $pin] [arrival $pin $scene]]
    }
  }
}
figures

# constraints behind the tree
# the port budgets now count from the registers' mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners in both modes
repair_timing -setup -setup_margin 10

# stream input hold
# each stream input is padded to its own need and its cone then held, so that neither the repair below nor the later
# rounds pad it again to their wider margins
source [file join [file dirname [info script]] stream_hold.tcl]
set stream_hold_margin 10.0
pad_stream_inputs $stream_hold_margin {detailed_placement; estimate_parasitics -placement} $::env(STAGE_DIR)/5_cts.stream_hold.rpt
hold_stream_cones

# hold is padded with a margin for the routed wires and the flat timing across the tile boundary
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose

# figures after repair
estimate_parasitics -placement
figures

# budgets
# the trunk and branches have 220 ps at SS to every tile clock pin, and every flip-flop and SRAM 600 ps
set trunk_budget 220.0
set insertion_budget 600.0
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  regexp {\((?:clk_core|axis_clk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}
set tile_late [tcl::mathfunc::max {*}[lmap pin $tile_clock_pins {late_arrival $pin ss}]]
set spine_late [tcl::mathfunc::max {*}[lmap pin $spine_clock_pins {late_arrival $pin ss}]]
set insertion_late [tcl::mathfunc::max $spine_late [expr {$tile_late + [lindex $insertion(ss) 1]}]]
note [format "budget: tile clock pins %.1f ps late at SS (at most %.0f), insertion %.1f ps (at most %.0f)" $tile_late $trunk_budget $insertion_late $insertion_budget]
close $report
if {$tile_late > $trunk_budget || $insertion_late > $insertion_budget} {
  error "the clock tree is over its budget, see 5_cts.clock.rpt"
}

global_connect
check_supplies {VDD VSS}
save_stage 5_cts

# reports
set prefix $::env(STAGE_DIR)/5_cts
report_worst_slack -max > $prefix.timing.rpt
report_tns >> $prefix.timing.rpt
report_worst_slack -min >> $prefix.timing.rpt
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scene $scene -group_path_count 5 > $prefix.timing_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 >> $prefix.timing_$scene.rpt
}
report_clock_latency -digits 1 > $prefix.latency.rpt
