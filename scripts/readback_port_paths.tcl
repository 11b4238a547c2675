set corner $::env(CORNER)
set out $::env(OUT)

proc stop {message} {
  puts "OWN PATHS $::corner FAIL: $message"
  exit 1
}

foreach path [concat $::env(VIEW_HOOKS) $::env(LIBS) $::env(MACRO_LIBS) $::env(NETLIST) $::env(SPEF) $::env(BUDGETS)] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}

# the timer settings of the session that wrote the models
source $::env(VIEW_HOOKS)

# routed engine
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design engine

# the model takes the locked PLL as a zero delay from clk_ref, and so does this session
set_assigned_delay -cell -from [get_pins u_pll/clk_ref] -to [get_pins u_pll/clk_out] 0
source [file join [file dirname [info script]] readback_constraints.tcl]
read_spef $::env(SPEF)

# reference latencies
# the budgets were measured in the model's session, so this session must find the same arrivals
foreach clock {clk_core clk_ring} {
  set pin [get_pins [string map {\[ \\[ \] \\]} $reference($clock,pin)]]
  if {[llength $pin] != 1} {
    stop "reference register pin $reference($clock,pin) not found"
  }
  foreach {edge property} {early arrival_min_rise late arrival_max_rise} {
    set arrival [get_property $pin $property]
    if {abs($arrival - $reference($clock,$edge)) > 0.5} {
      stop "$clock reference arrives $edge at $arrival ps here and at $reference($clock,$edge) ps in the model's session"
    }
  }
}

# worst setup and hold path from each input port
# a port may reach registers of several clocks, each a group of its own
set channel [open $out.new w]
foreach {group clock budget direction patterns} $groups {
  if {$direction ne "input"} {
    continue
  }
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach {side delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -from $port -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst eq ""} {
        close $channel
        stop "no $side path from $name"
      }
      puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $group $name $side {*}$worst]
    }
  }
}
close $channel
file rename -force $out.new $out
puts "OWN PATHS $corner: written $out"
