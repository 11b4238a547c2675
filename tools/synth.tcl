foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top sources sdc netlist stages counts libs} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key= is required"
  }
}
foreach {key default} {macro_libs {} blackboxes {} dont_use {} threads 4 sdc_dir /opt/signoff slvt_limit 35} {
  if {![info exists option($key)]} {
    set option($key) $default
  }
}

# sources
set files {}
foreach path $option(sources) {
  if {[file extension $path] ne ".f"} {
    lappend files $path
    continue
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
      lappend files $line
    }
  }
  close $channel
}

set_thread_count $option(threads)

# libraries
# standard cells first, since the first library sets the time unit, and the macros and boxes last
read_liberty -dont_use $option(dont_use) {*}$option(libs)
foreach lib $option(macro_libs) {
  read_liberty $lib
}

# registers keep their names and polarity, so the netlist pairs with the rtl register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $option(top)]
foreach box $option(blackboxes) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$files

read_sdc -read_dir $option(sdc_dir) $option(sdc)

# instantiated clock gates
# a gate whose enable is constant would otherwise be folded away
foreach cell [get_cells -quiet *u_icg] {
  set_dont_touch $cell
}

file mkdir $option(stages)
synthesize -stages $option(stages)

report_results
write_netlist $option(netlist)

# cell counts
write_cell_counts -netlist $option(netlist) -top $option(top) {*}[concat {*}[lmap lib $option(macro_libs) {list -macro_lib $lib}]] $option(counts).cells
set channel [open $option(counts).cells]
set table [read $channel]
close $channel
array set count {total 0 flops 0 icgs 0 macros 0 LVT 0 RVT 0 SLVT 0 other 0}
foreach line [split $table "\n"] {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
    continue
  }
  lassign $line number area cell
  if {$cell eq "cells"} {
    continue
  }
  incr count(total) $number
  if {![string match *_ASAP7_75t_* $cell]} {
    incr count(macros) $number
    continue
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    incr count(flops) $number
  }
  if {[string match ICG* $cell]} {
    incr count(icgs) $number
  }
  switch -glob $cell {
    *_ASAP7_75t_L {incr count(LVT) $number}
    *_ASAP7_75t_R {incr count(RVT) $number}
    *_ASAP7_75t_SL {incr count(SLVT) $number}
    default {incr count(other) $number}
  }
}
set cells [expr {$count(total) - $count(macros)}]
set slvt_percent [expr {$cells ? 100.0 * $count(SLVT) / $cells : 0.0}]
set channel [open $option(counts) w]
foreach key {total flops icgs macros LVT RVT SLVT other} {
  puts $channel [format "%-8s %8d" $key $count($key)]
}
puts $channel [format "%-8s %8.1f" slvt_pct $slvt_percent]
close $channel
puts "cell counts: [lmap key {total flops icgs macros LVT RVT SLVT} {list $key $count($key)}] slvt_pct [format %.1f $slvt_percent]"

if {$slvt_percent > $option(slvt_limit)} {
  puts stderr "synth.tcl: SLVT is [format %.1f $slvt_percent]% of the cells, over $option(slvt_limit)%"
  exit 1
}
