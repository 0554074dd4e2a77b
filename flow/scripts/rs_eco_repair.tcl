source [file join [file dirname [info script]] rs_eco_common.tcl]
# One corner a session: with both corners loaded, the fast corner takes slow clock latencies.
set corner $::env(ECO_CORNER)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
# The repairs judge every net by its placement estimate: the resizer refuses a mix with the start's extraction
# (EST-0104). The start's own cells and nets are left alone below, so the estimate only steers the new logic.
estimate_parasitics -placement
set changed [changed_nets $::env(ECO_ORIGINAL)]

set ::clock_tree_built 1
set here [pwd]
cd $::env(ECO_ROOT)
read_sdc $::env(ECO_SDC)
cd $here
set_propagated_clock [all_clocks]
# The platform's cells that the flow does not use, and any that ECO_DONT_USE adds.
if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
}

set kept [unchanged_cells $::env(ECO_ORIGINAL)]
set kept_names {}
set kept_masters {}
foreach inst $kept {
  dict set kept_names [$inst getName] 1
  dict set kept_masters [$inst getName] [[$inst getMaster] getName]
}

# SPLIT NETS
# repair_design cannot put a buffer ahead of a load that it must leave alone (RSZ-3006 on rst_sync_n). Where a
# changed net has more loads than the fanout limit and some belong to the start, the new loads move behind a
# buffer of their own at their centre, and repair_design builds their tree from it.
set db [ord::get_db]
set split 0
foreach net $changed {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set kept_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $kept_names [[$iterm getInst] getName]]} {
      incr kept_loads
    } else {
      lappend new_loads $iterm
    }
  }
  if {$kept_loads == 0 || [llength $new_loads] == 0 || $kept_loads + [llength $new_loads] <= 8} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $new_loads]}]
  set centre_y [expr {$sum_y / [llength $new_loads]}]

  # A net already at the limit takes the buffer one level down, on the output of its nearest buffer with room.
  # On a port's net the split buffer goes behind the start's port buffer: on scan_en's port it added the input of
  # a sg13g2_buf_8 to each partition's pin, and the top's scan-enable driver then broke the slew limit at eight
  # pins (2.876 ns against 2.507 ns, chan-eco-7l at the top).
  set parent $net
  if {$kept_loads + 1 > 8 || [llength [$net getBTerms]] > 0} {
    set best ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set room 1
      foreach load [$output getITerms] {
        incr room [expr {[$load isInputSignal] ? 1 : 0}]
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$room <= 8 && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $output]
      }
    }
    if {$best eq ""} {
      utl::error FLW 374 "[$net getName] has no buffer with room for the new loads."
    }
    set parent [lindex $best 1]
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] rs_eco_split_$split]
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block rs_eco_split_${split}_net]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $split_net
  utl::info FLW 373 "[$net getName]: [llength $new_loads] new loads behind rs_eco_split_$split on [$parent getName], $kept_loads loads of the start stay."
  incr split
}

# KEPT LOGIC
# repair_design stops (RSZ-3006) on a net whose load it must leave alone, so only the cells of the start with no
# pin on a new or changed net, and the nets with no pin on a new cell, are left alone. The cells of the start at
# the new module's edge may be resized, and such a cell then moves in legalization.
set boundary_cells {}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {![dict exists $kept_names [[$iterm getInst] getName]]} {
      set new_pin 1
    }
  }
  if {$new_pin} {
    foreach iterm [$net getITerms] {
      dict set boundary_cells [[$iterm getInst] getName] 1
    }
  } else {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set interior 0
foreach inst $kept {
  if {![dict exists $boundary_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr interior
  }
}
utl::info FLW 370 "$interior cells and [llength $kept_nets] nets of the start left alone, [expr {[llength $kept] - $interior}] cells of the start at the new logic's edge."

estimate_parasitics -placement

proc report_slack {label} {
  utl::info FLW 371 [format "%s at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns." $label $::corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_slack "Before repair"

# LEGALIZE
# Only cells that are new since the start, and cells of the start that were resized, move.
proc legalize {} {
  global kept kept_masters resized
  set resized {}
  set locked {}
  foreach inst $kept {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $kept_masters [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend resized [$inst getName]
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

# REPAIRS
# Repairs judge cells where the placer would put them, and the buffers they add then move in legalization: in
# the first trial setup read +0.175 ns after repair and -0.735 ns once the cells were legal. So setup and hold are
# repaired again after each legalization, for up to ECO_REPAIR_ROUNDS rounds.
if {"design" in $::env(ECO_FIXES)} {
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  legalize
  report_slack "After repair_design"
}
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  if {"setup" in $::env(ECO_FIXES)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -repair_tns 100
  }
  if {"hold" in $::env(ECO_FIXES)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0 -skip_gate_cloning
  }
  legalize
  report_slack "Round $round, legal"
  if {[sta::worst_slack_cmd max] * 1e9 >= $::env(SETUP_SLACK_MARGIN) && [sta::worst_slack_cmd min] * 1e9 >= 0.0} {
    break
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
utl::info FLW 375 "[llength $resized] cells of the start resized: [lrange $resized 0 19]"
check_placement -verbose
global_connect

# AREA
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [cell_area $inst]}]
  }
}
utl::info FLW 372 [format "Cell area %.1f um2, hold buffers %.1f um2." $cell_area $hold_area]
write_db $::env(ECO_OUT)
