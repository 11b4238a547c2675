set net_name $::env(NET)
set out $::env(OUT)

foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF) $::env(POWERS) $::env(SOURCES)] {
  if {![file exists $path]} {
    puts "PLL GRID FAIL: missing input $path"
    exit 1
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# resistances
# ohms a square and ohms a cut, the kit's figures at each layer's minimum width as sign-off's drop analysis takes them, with M7's
# for M8 and M9, which the kit leaves at none. set_layer_rc is not used: this drop analysis took its figures a billion times too low
set sheet_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $sheet_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# supplies and loads
set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net $::env(GROUND_NET) -voltage 0
set powers [dict create]
set stream [open $::env(POWERS)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set powers $name $watts
}
close $stream
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr loaded
  }
}
puts "loads on $loaded of [dict size $powers] instances"
if {$loaded != [dict size $powers]} {
  puts "PLL GRID FAIL: [expr {[dict size $powers] - $loaded}] loaded instances are not in the layout"
  exit 1
}

# drop
analyze_power_grid -net $net_name -vsrc $::env(SOURCES) -voltage_file $out/$net_name.voltage.csv
write_pg_spice -net $net_name -vsrc $::env(SOURCES) $out/$net_name.sp

# pll supply connections
# every M8 to M9 via of the net that lands on a supply pin shape of the PLL
set net [$block findNet $net_name]
set pll [$block findInst $::env(PLL)]
if {$net eq "NULL" || $pll eq "NULL"} {
  puts "PLL GRID FAIL: no net $net_name or no instance $::env(PLL)"
  exit 1
}
set transform [$pll getTransform]
set pins {}
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] ne $net} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $::env(PIN_LAYER)} {
        continue
      }
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $transform apply $box
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set stacks [open $out/$net_name.stacks.csv w]
puts $stacks "Pin,Pin xMin,Pin yMin,Pin xMax,Pin yMax,Via xMin,Via yMin,Via xMax,Via yMax"
set found 0
set index 0
foreach pin [lsort -integer -index 1 $pins] {
  incr index
  lassign $pin px0 py0 px1 py1
  set landed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne $::env(PIN_LAYER) || [[$via getTopLayer] getName] ne $::env(STRAP_LAYER)} {
        continue
      }
      if {[$sbox xMax] <= $px0 || [$sbox xMin] >= $px1 || [$sbox yMax] <= $py0 || [$sbox yMin] >= $py1} {
        continue
      }
      puts $stacks [join [list $index $px0 $py0 $px1 $py1 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] ,]
      incr landed
    }
  }
  if {!$landed} {
    puts $stacks [join [list $index $px0 $py0 $px1 $py1 {} {} {} {}] ,]
  }
  incr found $landed
}
close $stacks
puts "[llength $pins] $::env(PIN_LAYER) pin shapes of $::env(PLL) on $net_name, $found $::env(PIN_LAYER) to $::env(STRAP_LAYER) via stacks on them"
exit 0
