# Names the hardened block pin nearest to each marker of a strict antenna summary, and its net. A marker lies on a
# gate inside the block, so the pin is a guide to the net, not a proof.
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set summary [open $::env(ANTENNA_SUMMARY)]
while {[gets $summary line] >= 0} {
  if {![regexp {first at \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
    continue
  }
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    puts "$line: no hardened block pin"
    continue
  }
  puts [format "%s: nearest pin %s/%s (net %s), %.1f um away" [string trim $line] [[$best getInst] getName] \
    [[$best getMTerm] getName] [[$best getNet] getName] [ord::dbu_to_microns $best_distance]]
}
close $summary
