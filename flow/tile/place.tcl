source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl

# port buffers
buffer_ports

# sram clock gates
# each gate drives its SRAM's clock pin from the row beside it, so the gated net stays a few microns long,
# and the two-drive LVT gate keeps the pin's edge close to that of a leaf buffer
set sram_gates [place_sram_gates [sram_clock_gates clk] ICGx2_ASAP7_75t_L]

# repair
# scan_en and test_mode sit under case analysis, yet their nets still need buffer trees
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement
foreach gate $sram_gates {
  $gate setPlacementStatus FIRM
}
check_placement -verbose

save_stage 4_place
check_macros
check_supplies {VDD VSS}
