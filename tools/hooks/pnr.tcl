# repair_design leaves the nets of ports under case analysis unbuffered unless told
set repair_design_options {-case_ports}

# fanout and fanin queries go by other names in this router
if {[info commands all_fanout] eq ""} {
  interp alias {} all_fanout {} get_fanout
  interp alias {} all_fanin {} get_fanin
}
