source [file join [file dirname [info script]] setup.tcl]

# pins
# placed once the grid stands, so that no pin lands beside a strap
# the stream and ring ports face the global buffer on the north edge, the test and reset ports the south edge, both within the spine's rows
set block [ord::get_db_block]
set top_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]] end 0]
set spine_x0 [ord::dbu_to_microns [[$top_row getBBox] xMin]]
set spine_x1 [ord::dbu_to_microns [[$top_row getBBox] xMax]]
set north_ports {}
set south_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match {[sm]_axis_*} $name] || [string match axis_* $name] || [string match ring_* $name]} {
    lappend north_ports $name
  } elseif {$name ne "clk_ref"} {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_x0-$spine_x1
# the reference clock enters at the south-west corner, just east of the PLL keep-out, so its wire to the PLL stays short
set keep_x1 [ord::dbu_to_microns [[[lindex [$block getBlockages] 0] getBBox] xMax]]
set_io_pin_constraint -pin_names clk_ref -region bottom:[expr {$keep_x1 + 0.5}]-[expr {$keep_x1 + 4.0}]
place_pins -hor_layers M4 -ver_layers {M3 M5}

# the PLL reference has no clock in the functional mode, and it must reach the PLL pin without a buffer
set_dont_touch [get_nets clk_ref]

# stream input registers
# the input skid buffer stands in the spine's top 20 um, under its pins, so that each stream input's wire to its
# registers stays short; at 833 ps the hold padding that shift mode needs at FF leaves no room for a long one at SS
set spine_y1 [[$top_row getBBox] yMax]
set stream_region [odb::dbRegion_create $block stream_input]
odb::dbBox_create $stream_region [ord::microns_to_dbu $spine_x0] [expr {$spine_y1 - [ord::microns_to_dbu 20.0]}] \
  [ord::microns_to_dbu $spine_x1] $spine_y1
set stream_group [odb::dbGroup_create $stream_region stream_input]
foreach inst [$block getInsts] {
  if {[string match u_stream_input.* [$inst getName]]} {
    $stream_group addInst $inst
  }
}

# core reset gate
# the gate that joins rst_n and the core-run flip-flop drives the spine's core reset synchronizer and the rst_n
# pins of all four tiles, each held to one core period from the rst_n pin at the south edge. The tiles' views
# fold their internal clock latency into the pin's check, which that bound ignores, so placement sees some
# 200 ps more slack there than flat timing finds, and left the gate beside the core-run flip-flop at the north
# tiles' pins, 196 um from the south tiles' pins. Its cells, the combinational cone from the tiles' rst_n pins
# back to ports and flip-flops, and the core-run flip-flop, whose paths into the core have the same bound, are
# moved after global placement to the spine's centre line halfway between the south tiles' pin height and the
# middle of the four pins, on the way from the rst_n pin to every one of them; the core-run flip-flop's other
# paths are on the ring clock and the PLL's lock, with ten times the room. A fence there would keep the link
# stages out of a whole band of the spine.
proc reset_cone {block pins} {
  set cone {}
  set nets [lmap pin $pins {$pin getNet}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $cone]
}
set reset_pins [lmap tile {u_tile0 u_tile1 u_tile2 u_tile3} {block_pin $block $tile/rst_n}]
set reset_cells [reset_cone $block $reset_pins]
foreach inst [$block getInsts] {
  if {[string match u_pll_control.core_run_q* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
set pin_ys [lmap pin $reset_pins {lindex [$pin getAvgXY] 2}]
set reset_y0 [tcl::mathfunc::min {*}$pin_ys]
set reset_y1 [expr {($reset_y0 + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
puts [format "core reset gate: %d cells (%s), to be placed halfway between y %.1f and %.1f um" [llength $reset_cells] \
  [join [lmap inst $reset_cells {[$inst getMaster] getName}] " "] [ord::dbu_to_microns $reset_y0] [ord::dbu_to_microns $reset_y1]]
if {![llength $reset_cells]} {
  error "no combinational cell drives the tiles' rst_n pins"
}

# global placement
global_placement -timing_driven -density 0.6

# the core reset gate's cells, side by side on the spine's centre line; detailed placement legalizes them
set reset_x [ord::microns_to_dbu [expr {($spine_x0 + $spine_x1) / 2 - 2.0}]]
set reset_y [expr {($reset_y0 + $reset_y1) / 2}]
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus PLACED
  incr reset_x [[$inst getMaster] getWidth]
}

# output buffers
# buffered ahead of the chains, so that the axis_clk port hangs off its own buffer and the core flops trace their clock to clk_ref
estimate_parasitics -placement
buffer_ports -outputs

# scan chains
# each tile core chain takes spine core flops near its scan output on the way to the port, as many as bring it to
# the longest chain of an even split of all core flops over the nine core chains, and the rest of the spine's core
# flops and its ring flops form a chain each; the tile's chain lengths come from its placement log
set tile_chains {}
set channel [open $::env(TILE_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^scan chain scan_in\[([01])\] to scan_out\[[01]\]: ([0-9]+) flops} $line -> chain flops]} {
    dict set tile_chains $chain $flops
  }
}
close $channel
if {[dict size $tile_chains] != 2} {
  error "$::env(TILE_CHAINS) gives [dict size $tile_chains] of the tile's two core chain lengths"
}
set core_clock [clock_source [block_pin $block u_tile0/clk] u_tile0/clk]
set spine_core [llength [dict get [open_scan_flops $block] $core_clock]]
set core_total [expr {$spine_core + 4 * ([dict get $tile_chains 0] + [dict get $tile_chains 1])}]
set longest [expr {($core_total + 8) / 9}]
set segments {}
set spliced 0
foreach chain {0 1} {
  set size [expr {$longest - [dict get $tile_chains $chain]}]
  foreach tile {0 1 2 3} {
    lappend segments [list "u_tile$tile/scan_out\[$chain\]" u_tile$tile/clk "scan_out\[[expr {3 * $tile + $chain}]\]" $size]
    incr spliced $size
  }
}
puts [format "scan balance: %d core flops, %d in the spine, tile chains %d and %d, longest chain %d, spine core chain %d, bound %d" \
  $core_total $spine_core [dict get $tile_chains 0] [dict get $tile_chains 1] $longest [expr {$spine_core - $spliced}] $::env(SCAN_MAX_FLOPS)]
# the chains are stitched even when the even split exceeds the bound, which the scan check then reports
if {$longest > $::env(SCAN_MAX_FLOPS) || $spine_core - $spliced > $::env(SCAN_MAX_FLOPS)} {
  puts "scan balance: the $core_total core flops do not fit nine chains of at most $::env(SCAN_MAX_FLOPS)"
}
splice_scan_segments $segments 20 BUFx2_ASAP7_75t_R
stitch_scan_chains {{scan_in[12] scan_out[12] clk_ref 1.0} {scan_in[13] scan_out[13] ring_clk 1.0}} 20 BUFx2_ASAP7_75t_R

# cells left without loads
# the constant drivers of the two chain outputs lose their ports to the chains
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set removed -1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] || ![unloaded $inst]} {
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {$removed} {
    puts "removed $removed cells without loads"
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a synchronizer stage must feed its next stage alone, so no chain may end on one
foreach port [concat [lmap segment $segments {lindex $segment 2}] {scan_out[12] scan_out[13]}] {
  set last [net_driver [[$block findBTerm $port] getNet]]
  while {$last ne "NULL" && [string match BUF* [[$last getMaster] getName]]} {
    set last [net_driver [[$last findITerm A] getNet]]
  }
  if {$last eq "NULL" || [$last findITerm SI] eq "NULL" || [is_exempt [$last getName] $::env(SCAN_EXEMPT)]} {
    error "chain $port ends on [expr {$last eq {NULL} ? {no flop} : [$last getName]}], which is no scan flop"
  }
  puts "chain $port ends on [$last getName]"
}

# input buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs

# stream input buffers at the pins
# each stream input drives one buffer in the row under its pin, so the chip's driver sees a short wire and one known
# load, and the long wire to the registers lies inside the engine's arc; the port net and buffer are kept out of repair
proc pin_buffers {ports master} {
  set block [ord::get_db_block]
  set new_master [[ord::get_db] findMaster $master]
  set rows [$block getRows]
  set top [lindex [lsort -integer -index 1 [lmap row $rows {list $row [lindex [$row getOrigin] 1]}]] end 0]
  set row_y [lindex [$top getOrigin] 1]
  set row_x0 [[$top getBBox] xMin]
  set row_x1 [[$top getBBox] xMax]
  set site [[$top getSite] getWidth]
  set width [$new_master getWidth]
  set buffers {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "input $name drives [llength $loads] pins, expected its port buffer alone"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "input $name drives [$inst getName], which is no buffer"
    }
    $inst swapMaster $new_master
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "input $name has no placed pin"
    }
    set x [expr {$pin_x - $width / 2}]
    set x [expr {max($row_x0, min($row_x1 - $width, $row_x0 + (($x - $row_x0) / $site) * $site))}]
    $inst setLocation $x $row_y
    $inst setOrient [$top getOrient]
    $inst setPlacementStatus PLACED
    lappend buffers $inst
  }
  set_dont_touch [get_nets [lmap name $ports {[[[ord::get_db_block] findBTerm $name] getNet] getName}]]
  set_dont_touch [get_cells [lmap inst $buffers {$inst getName}]]
  puts "pin buffers: [llength $buffers] stream inputs buffered by $master under their pins"
  return $buffers
}
set stream_input_ports [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  expr {[$bterm getIoType] eq "INPUT" && ([string match {s_axis_t*} $name] || $name eq "m_axis_tready") ? $name : [continue]}
}]
# SLVT, whose delay at SS is about 1.6 times that at FF against 1.9 for RVT, since FF hold sets these paths' length
set stream_input_buffers [pin_buffers $stream_input_ports BUFx4_ASAP7_75t_SL]

repair_design {*}$repair_design_options

# legal placement
# the stream input buffers are legalized once next to their pins and then held there
detailed_placement
foreach inst $stream_input_buffers {
  $inst setPlacementStatus FIRM
}

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose
check_macros

save_stage 4_place

# reports
set report $::env(STAGE_DIR)/4_place
estimate_parasitics -placement
# clocks, resets and scan ends carry no port delay, and the flops' scan inputs stay open until the chains are stitched
# the tiles' ring reset and scan inputs are timed by their maximum delay, which the check does not count at a block's pins
check_constrained $report.unconstrained.rpt {clk_ref axis_clk rst_n ring_rst_n scan_in* scan_out* */SI u_tile*/ring_rst_n u_tile*/scan_in*}
report_worst_slack -max > $report.timing.rpt
report_tns >> $report.timing.rpt
report_worst_slack -min >> $report.timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $report.timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report.timing.rpt

# spine to tile links
set commands [get_pins -quiet {u_tile*/cmd_data* u_tile*/cmd_valid u_tile*/cmd_last u_tile*/rsp_ready}]
set responses [get_pins -quiet {u_tile*/rsp_data* u_tile*/rsp_valid u_tile*/rsp_last u_tile*/cmd_ready}]
report_checks -path_delay max -from [get_clocks clk_core] -to $commands -group_path_count 4 > $report.links.rpt
report_checks -path_delay max -from [get_clocks clk_core] -through $responses -group_path_count 4 >> $report.links.rpt

# area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set out [open $report.area.rpt w]
puts $out [format "core area        %10.1f um2" $core_area]
puts $out [format "macro area       %10.1f um2" $macro_area]
puts $out [format "cell area        %10.1f um2 in %d cells, taps included" $cell_area $cells]
puts $out [format "row area         %10.1f um2" $row_area]
puts $out [format "utilization      %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "row utilization  %10.1f %%" [expr {100.0 * $cell_area / $row_area}]]
close $out
report_design_area
