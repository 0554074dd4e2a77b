# Neither an SRAM's LEF nor the partition's abstract tells check_antennas of the metal and gates inside, so a net
# across a hardened block's edge can break the rule in the GDS while check_antennas passes. Every input of a hardened
# block gets a diode beside its pin, and every gate that a block output drives one beside its input, unless a diode on
# the same net already stands within the reach. A diode placed at the pin is legalized to the nearest free site, which
# for an SRAM is the row just outside its 20 um halo. Clock pins are left out, as at release 1.1's top: their
# drivers stand beside them, and a rerouted clock net would move the tree's arrivals.
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The diodes that this procedure puts in name the pins that they serve in a property, since legalization can take a
# diode further than the reach, and a later session must not add another.
proc has_diode_near {net pin x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    set property [odb::dbStringProperty_find $inst rs_eco_pin]
    if {$property ne "NULL" && $pin in [$property getValue]} {
      return 1
    }
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      if {$property ne "NULL"} {
        $property setValue [concat [$property getValue] [list $pin]]
      }
      return 1
    }
  }
  return 0
}

# Returns the diodes that it adds; the caller legalizes them and routes their nets again.
proc add_block_diodes {reach_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $reach_um]

  # PINS
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $net $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[$sink isInputSignal] && ![[$sink_inst getMaster] isBlock] && ![is_diode $sink_inst]} {
            lappend targets [list $net $sink]
          }
        }
      }
    }
  }

  # DIODES
  set added {}
  set nets {}
  set index 0
  foreach target $targets {
    lassign $target net iterm
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[has_diode_near $net $pin $x $y $reach]} {
      continue
    }
    while {[$block findInst rs_eco_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master rs_eco_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode rs_eco_pin [list $pin]
    lappend added $diode
    dict set nets [$net getName] 1
  }
  utl::info FLW 397 "Hardened block pins: [llength $targets], [llength $added] diodes added on [dict size $nets] nets."
  return $added
}
