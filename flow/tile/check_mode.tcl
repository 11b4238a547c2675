source [file join [file dirname [info script]] setup.tcl]

check_constrained $::env(REPORT) {rst_n ring_rst_n}
