source [file join [file dirname [info script]] setup.tcl]

# port buffers
buffer_ports

# repair
# scan_en and test_mode sit under case analysis, yet their nets still need buffer trees
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement
check_placement -verbose

save_stage 4_place
check_macros
check_supplies {VDD VSS}
