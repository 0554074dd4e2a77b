source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Fill comes out so that the new cells find room. It goes back in after routing.
remove_fillers

# LOCK
# Every cell of the routed database keeps its place: only the unplaced new cells take part in global placement,
# and only they move in legalization.
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    lappend new_cells $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 330 "[llength $new_cells] new cells to place, [llength $locked] cells locked."

# SEED
# From its own start the placer drew the new cells towards the playout logic and strung them through the gaps of the
# band, 300 um west of the old module. Each new register therefore starts where the old register of its name stood,
# or at the old module's centre, and the other cells start at the mean of their neighbours on nets of up to 30 pins.
set old_places {}
set old_x 0.0
set old_y 0.0
set snapshot [open $::env(ECO_ORIGINAL)]
while {[gets $snapshot line] >= 0} {
  lassign $line name master location
  if {[string match $::env(ECO_INSTANCE)/* $name]} {
    dict set old_places $name $location
    set old_x [expr {$old_x + [lindex $location 0]}]
    set old_y [expr {$old_y + [lindex $location 1]}]
  }
}
close $snapshot
set centre [list [expr {int($old_x / [dict size $old_places])}] [expr {int($old_y / [dict size $old_places])}]]
set seeded {}
foreach inst $new_cells {
  set name [$inst getName]
  if {[is_scan_flop $inst] && [dict exists $old_places $name]} {
    dict set seeded $name [dict get $old_places $name]
  } else {
    dict set seeded $name $centre
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[is_scan_flop $inst] && [dict exists $old_places $name]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $seeded [$neighbour getName]] && [$neighbour getPlacementStatus] in {NONE UNPLACED}} {
          lassign [dict get $seeded [$neighbour getName]] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set seeded $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
expr {srand(1)}
foreach inst $new_cells {
  lassign [dict get $seeded [$inst getName]] x y
  $inst setLocation [expr {$x + int((rand() - 0.5) * 4000)}] [expr {$y + int((rand() - 0.5) * 4000)}]
  $inst setPlacementStatus PLACED
}

# HIGH-FANOUT NETS
# The clock, reset and scan enable reach every new register from drivers at the south-west. Left on, they drew a
# fifth of the new cells thinly through the gaps of the band west of the old module, so the new cells leave those
# nets for placement and join them again after legalization.
set held {}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc boundary_net {net} {
  global new_names
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $new_names [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] > $::env(ECO_PLACE_MAX_FANOUT) || ($::env(ECO_PLACE_HOLD_BOUNDARY) && [boundary_net $net])} {
      lappend held $iterm $net
    }
  }
}
foreach {iterm net} $held {
  $iterm disconnect
}
utl::info FLW 333 "[expr {[llength $held] / 2}] pins of the new cells off their high-fanout nets for placement."

# GLOBAL PLACEMENT
# Padding at global placement keeps room between the new cells for the buffers that repair adds.
global_placement -skip_io -skip_initial_place -density $::env(ECO_PLACE_DENSITY) -pad_left $::env(ECO_PLACE_PADDING) \
  -pad_right $::env(ECO_PLACE_PADDING)

# DETAILED PLACEMENT
set moved 0.0
set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {iterm net} $held {
  $iterm connect $net
}

utl::info FLW 331 [format "Legalization moved new cells by %.1f um at most." $moved]
check_placement -verbose
global_connect

# EXTENT
set xs {}
set ys {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend xs [ord::dbu_to_microns $x]
  lappend ys [ord::dbu_to_microns $y]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
utl::info FLW 332 [format "New cells from x %.0f to %.0f um and y %.0f to %.0f um, 80%% of them within x %.0f to %.0f and y %.0f to %.0f um." \
  [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] [lindex $xs [expr {$count / 10}]] \
  [lindex $xs [expr {9 * $count / 10}]] [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {9 * $count / 10}]]]
write_db $::env(ECO_OUT)
