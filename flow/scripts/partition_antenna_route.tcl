# A hardened partition's abstract has no antenna data, so a wire into one of its inputs, or out of one of its
# outputs into a top gate, can break the rule in the GDS while check_antennas passes. A diode goes beside each
# partition input and beside each top gate input that a partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [$pin_box xMin]
    if {[$iterm isInputSignal]} {
      # Just outside the partition's edge that holds the pin.
      if {[$pin_box yMin] < $middle_y} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu 12.0]}]
      } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu 8.0]}]
      }
      add_diode $block $diode_master $net $x $y "partition_diode_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink getInst] eq $partition || ![$sink isInputSignal]} {
          continue
        }
        lassign [[$sink getInst] getLocation] sink_x sink_y
        add_diode $block $diode_master $net $sink_x $sink_y "partition_diode_$count"
        incr count
      }
    }
  }
}
utl::info FLW 161 "$count antenna diodes beside the partitions' pins and the gates they drive."

global_connect
detailed_placement
check_placement
