source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tile_dir [file dirname [file normalize [info script]]]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# synchronizer stages
# both flops of every sync_bit and reset_sync stay plain, so no chain passes through a synchronizer
set sync_stages {*.stage1_q* *.stage2_q*}

# outline
# standard cells counted as their scan twins, plus taps and the eight SRAMs, fill 53% of the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![is_exempt [$inst getName] $sync_stages]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# release 1.4's core, sized from its netlist at these targets, which the engine's die and both speed grades keep
set utilization 0.53
set aspect 1.3
set core_width 140.40
set core_height 183.60
# placement repair, the clock tree and hold buffers add about this share of cell area by the routed database
set growth 1.06
set tap_pitch 25.0
set tap_area [expr {0.108 * 0.27}]
set row_height 0.27
set x_step 0.432
set y_step 2.16
set taps [expr {$core_height / $row_height * (ceil($core_width / $tap_pitch) + 2)}]
set planned_utilization [expr {($cell_area * $growth + $taps * $tap_area + $macro_area) / ($core_width * $core_height)}]
if {abs($planned_utilization - $utilization) > 0.02} {
  error [format "planned utilization %.1f%% lies more than 2 points from %.0f%%" [expr {100.0 * $planned_utilization}] [expr {100.0 * $utilization}]]
}
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, taps %.0f, core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  $cell_area $macro_area $taps $core_width $core_height $die_width $die_height [expr {100.0 * $planned_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers {*}$routing_layers

# macro columns
# from the west edge: link strip, accumulators, weights, lanes, activations, channel, positions
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master instances matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set wide_width 16.72
set wide_height 84.0
set narrow_height 42.0
# rows beside a macro start a halo away from it, and a row piece under 14 um gets no tap
set halo 2.0
set min_row 14.0
set channel [snap_up [expr {$min_row + 2 * $halo}] $x_step]
set free_width [expr {$core_width - 4 * $wide_width - $channel}]
# the link strip takes this share of the free width, the lane array the rest
set link_share 0.36
set link_width [snap_up [expr {$free_width * $link_share}] $x_step]

set x0 $margin
set y_top [expr {$margin + $core_height}]
set accumulator_x [expr {$x0 + $link_width}]
set weight_x [snap_up [expr {$accumulator_x + $wide_width}] $x_step]
set position_x [snap_down [expr {$x0 + $core_width - $wide_width}] $x_step]
set activation_x [snap_down [expr {$position_x - $channel - $wide_width}] $x_step]

set columns [list \
  accumulator fakeram_256x128 *accumulator* R0 $accumulator_x $wide_height \
  weight fakeram_256x128 *weight* MY $weight_x $wide_height \
  activation fakeram_256x128 *activation* R0 $activation_x $wide_height \
  position fakeram_256x64 *position* R0 $position_x $narrow_height]

# each column stands at the north edge, bank 1 on top of bank 0
foreach {column master pattern orientation x height} $columns {
  set y [snap_down [expr {$y_top - $height}] $y_step]
  foreach inst [lreverse [find_macros $master $pattern]] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-12s %-40s %s at %.3f %.3f" $column [$inst getName] $orientation $x $y]
    set y [snap_down [expr {$y - $height}] $y_step]
  }
}
check_macros

# narrow rows
# gaps too narrow for a tapped row are blocked
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set blocked 0
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  set west [lindex $core_box 0]
  set east [lindex $core_box 2]
  set south [lindex $core_box 1]
  foreach other $macro_boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$oy1 < $y2 && $y1 < $oy2} {
      if {$ox2 <= $x1 && $ox2 > $west} {
        set west $ox2
      }
      if {$ox1 >= $x2 && $ox1 < $east} {
        set east $ox1
      }
    }
    if {$ox1 < $x2 && $x1 < $ox2 && $oy2 <= $y1 && $oy2 > $south} {
      set south $oy2
    }
  }
  foreach {gap_x1 gap_x2} [list $west $x1 $x2 $east] {
    if {$gap_x2 - $gap_x1 > 0 && $gap_x2 - $gap_x1 < $min_row} {
      odb::dbBlockage_create $block [ord::microns_to_dbu $gap_x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $gap_x2] [ord::microns_to_dbu $y2]
      incr blocked
    }
  }
  if {$y1 - $south > 0 && $y1 - $south < $min_row} {
    odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $south] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y1]
    incr blocked
  }
}
puts "narrow gaps blocked: $blocked"

# taps
tapcell -distance $tap_pitch -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

# pins
# every pin is on the west edge, facing the spine, with the link on the south half and the clock at the corner
set link_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" || $name eq "clk"} {
    continue
  }
  if {[string match cmd_* $name] || [string match rsp_* $name]} {
    lappend link_pins $name
  } else {
    lappend other_pins $name
  }
}
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$margin + 0.5}]] -force_to_die_boundary
set_io_pin_constraint -pin_names $link_pins -region left:[expr {$margin + 1.0}]-$middle
set_io_pin_constraint -pin_names $other_pins -region left:$middle-[expr {$die_height - $margin}]
place_pins -hor_layers M4 -ver_layers M5

# scan flops
swap_scan_flops scan_en $sync_stages

# spares
# fixed ahead of placement, off the SRAM pin edges, denser in the link strip by the accumulate adders and at the ring pins
source $flow_dir/lib/spares.tcl
set ring_x 0
set ring_y 0
set ring_pins 0
foreach bterm [$block getBTerms] {
  if {[string match ring_in_* [$bterm getName]] || [string match ring_out_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    set ring_x [expr {$ring_x + $x}]
    set ring_y [expr {$ring_y + $y}]
    incr ring_pins
  }
}
set ring_anchor [list ring [expr {$ring_x / $ring_pins + [ord::microns_to_dbu 6.0]}] [expr {$ring_y / $ring_pins}]]
set accumulator_edge [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[string match *accumulator* [$inst getName]] && [[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]}
}]] 0]
set core_box [$block getCoreArea]
set writeback_box [list [$core_box xMin] [$core_box yMin] [expr {$accumulator_edge - [ord::microns_to_dbu $halo]}] [$core_box yMax]]
insert_spares tile [list $ring_anchor] [pin_access_boxes 6.0] $writeback_box

# power grid
source $tile_dir/pdn.tcl

check_supplies {VDD VSS} -floorplanning
save_stage 2_floorplan
