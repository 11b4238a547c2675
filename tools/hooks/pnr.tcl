# repair_design leaves the nets of ports under case analysis unbuffered unless told
set repair_design_options {-case_ports}
