# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 under every row, M5 and M6 straps, and the tile's supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 2.16 um, because at 4.32 um the thin rails from the last pair to the row ends beside the SRAMs
# dropped 0.55% on VSS at 1.2 GHz against the tile's 0.5%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# the M5 straps cross every SRAM and drop onto its M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# sram pin edge vias
# where an M5 strap crosses an SRAM's supply bar right beside the SRAM's signal pins, the M4 landing of its via
# stands 37 nm from the router's wire on the nearest pin, under M4 spacing (M4.S.2); those vias are removed,
# and every bar keeps the others on its supply
proc trim_sram_pin_edge_vias {margin_um} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  set srams {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
    set box [$inst getBBox]
    set pin_min [tcl::mathfunc::min {*}$xs]
    set pin_max [tcl::mathfunc::max {*}$xs]
    # the pins stand on one edge: west when they start at the macro's west edge, else east
    set west [expr {$pin_min == [$box xMin]}]
    lappend srams [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $west $pin_min $pin_max]
  }
  set removed 0
  set bars {}
  set doomed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set landing ""
        foreach shape [$sbox getViaBoxes] {
          if {[[$shape getTechLayer] getName] eq "M4"} {
            set landing [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        if {$landing eq ""} {
          continue
        }
        lassign $landing lx0 ly0 lx1 ly1
        foreach sram $srams {
          lassign $sram inst x0 y0 x1 y1 west pin_min pin_max
          if {$lx1 <= $x0 || $lx0 >= $x1 || $ly1 <= $y0 || $ly0 >= $y1} {
            continue
          }
          set bar [list [$inst getName] [$net getName] $ly0]
          dict lappend bars $bar $sbox
          set gap [expr {$west ? $lx0 - $pin_max : $pin_min - $lx1}]
          if {$gap < $margin} {
            lappend doomed [list $bar $sbox $gap]
          }
        }
      }
    }
  }
  foreach item $doomed {
    lassign $item bar sbox gap
    set left [dict get $bars $bar]
    if {[llength $left] < 2} {
      error "the supply bar [lindex $bar 1] of [lindex $bar 0] at y [ord::dbu_to_microns [lindex $bar 2]] um would keep no via"
    }
    dict set bars $bar [lsearch -all -inline -not -exact $left $sbox]
    odb::dbSBox_destroy $sbox
    incr removed
  }
  puts [format "sram pin edge vias: %d removed within %.3f um of the pin edges of %d SRAMs" $removed $margin_um [llength $srams]]
  return $removed
}

trim_sram_pin_edge_vias 0.100
