source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails and M5/M6 straps serve the spine and strip rows, M7 crosses the tiles' M6 pins, and the M8/M9 mesh takes the bumps
# the floorplan's routing obstructions round the PLL also keep the M1 to M7 straps out of its keep-out
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5
# the tiles' M6 supply pins carry their current only to the next M7 strap, so the M7 straps stand 5.4 um apart
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.7
# M8 and M9 are 0.4 ohm a square, so their straps stand close and near the 2 um width limit to keep the drop from the bumps low
add_pdn_stripe -grid engine -layer M8 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 5.4
add_pdn_stripe -grid engine -layer M9 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 5.4
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# the default V6 and V8 arrays break the cut spacing rules, so their pitch is set here
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -macro -name tiles -cells tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# pll
# the PLL is fed on its own M8 pins from the M9 straps above it
define_pdn_grid -macro -name pll -cells pll -voltage_domains CORE
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

check_supplies {VDD VSS}
save_stage 3_pdn
