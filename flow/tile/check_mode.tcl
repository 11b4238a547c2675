source [file join [file dirname [info script]] setup.tcl]

# with the synchronizers bypassed, the units' reset copies take rst_n and ring_rst_n straight from the pins through the
# kit select, a path that only the shift constraints' set_max_delay bounds, which check_setup does not count
check_constrained $::env(REPORT) {rst_n ring_rst_n unit_rst_n$_* ring_unit_rst_n$_*}
