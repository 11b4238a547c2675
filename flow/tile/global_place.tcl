source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# spread over the free rows
# the target density sits a little above the mean, so the lanes and the link strip keep their room
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set density [format %.2f [expr {min(0.9, $cell_area / $row_area + 0.1)}]]
puts "placement density $density over [format %.0f $row_area] um2 of rows"

global_placement -timing_driven -density $density

# scan chains
# chains 0 and 1 share the core clock domain by height, chain 2 takes the ring domain
stitch_scan_chains {
  {scan_in[0] scan_out[0] clk 0.5}
  {scan_in[1] scan_out[1] clk 0.5}
  {scan_in[2] scan_out[2] ring_clk 1.0}
} 5.0 BUFx2_ASAP7_75t_R

save_stage 3_global_place

# ci checks
check_constrained $::env(STAGE_DIR)/3_global_place_constraints.rpt {rst_n ring_rst_n}
check_macros
check_supplies {VDD VSS} -floorplanning
